Peak from a clean build
=======================

The sign-off runs ``signoff-27`` to ``signoff-29`` were made on layouts that
had been rebuilt stage by stage in one build folder. A clean ``make signoff``
at commit ``6845833`` synthesized the current RTL afresh (the lane came to
11,564 cells against the 11,511 of the earlier netlist, from assertion-only
RTL edits that move synthesis's choices) and then stopped in the peak's
global routing::

  [WARNING GRT-1285] 927 nets must cross the edge of the area from (0.0, 0.0)
  to (24.5, 53.6) um, but at these settings the router counts 872 tracks
  across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The corner beside the lower pair of map macros is the crowded place, as in
``runs/peak_congestion_floorplan.rst``. With the start utilization held at
52%, we tried the placement density in two clean copies of the build:

.. list-table::
   :header-rows: 1

   * - Peak placement density
     - Global route
     - Placed worst setup (ps)
   * - 0.60 (before)
     - failed, 4 gcell edges short
     - not reached
   * - 0.55
     - finished, 0 gcell edges short at the end, detailed route clean
     - +39.0
   * - 0.50
     - failed
     - not reached

Those two trials ran on 4 threads. The clean ``make signoff`` runs the flow
on 8, and there 0.55 failed as well (916 nets across the edge of the area
from (0, 0) to (24.5, 84.9) um, with 872 tracks), so the result moves with
the placement draw and the strip is at its limit. The router's message
points at the lower map pair standing on the die's south edge: the logic
beside it can only route out upwards. We moved both map pairs in from the
core's ends, on 8 threads and at density 0.55:

.. list-table::
   :header-rows: 1

   * - Map pairs in from the core's ends
     - Global route
     - Placed worst setup (ps)
   * - 0 um (before)
     - failed
     - not reached
   * - 12 um
     - failed
     - not reached
   * - 20 um
     - finished, detailed route with no violation
     - +12.6

The peak keeps 0.55 and a 20 um inset, which shortens the egress pin gap
between the pairs from 61 to 21 um. It is still close to its limit: the
placed setup margin fell from +39 to +12.6 ps, and 42% of the die asks
global routing for more than detailed routing can fill. The lasting fix is a
floorplan in which the map column and the logic trade places along the
spine, for the next pass.

Clean sign-off
--------------

``make signoff`` in a fresh clone at commit ``935aad8`` built every level
from synthesis, and the three levels were then signed off with ``--record``
at ``1e034c5`` (the same flow files; only the pending list and documents
differ), as ``signoff-30`` to ``signoff-32``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Open items
   * - ``dwe_lane``
     - PASS
     - +81.5
     - +9.4
     - none
   * - ``dwe_peak``
     - OPEN
     - -26.4
     - +5.9
     - ``slack``: eg_ready to the egress port clock gate, 2 of 6,247 endpoints
   * - ``dwe_top``
     - OPEN
     - +43.3
     - +4.8
     - ``ir`` (4.92% VDD, 7.01% VSS), ``levels`` (the peak is open)

The peak's miss is new with this floorplan: the same path had +27.9 ps in
``signoff-28``. Its budget on ``eg_ready`` is the specification's 500 ps plus
the top's port buffer, so the fix belongs in the peak's placement of the
egress port logic, not in the budget. Excerpts are in ``runs/excerpts``.

The project's checks on the clean rebuild (``make -k checks``) pass scan
shift on all three levels, the outline (1.506 to 1), the layers, the SLVT
share (12.3% lane, 16.5% peak, 2.6% top, 12.2% over 90,296 cells) and the
partition IR check (1.56% at worst with the current spread over the pins).
Flat timing passes everywhere: +35.9 ps setup at SS and +4.4 ps hold at FF
over the chip, so the peak's ``eg_ready`` path, which misses against the
peak's own budget, meets the top's real arrival. ``check-clocks`` fails:

.. list-table::
   :header-rows: 1

   * - Pin (slow corner)
     - Assumed (ps)
     - Reached (ps)
   * - ``u_lane0`` and ``u_lane2`` clk
     - 185
     - 144.7, 144.2
   * - ``u_lane1`` and ``u_lane3`` clk
     - 185
     - 170.5, 168.9
   * - ``u_peak`` clk
     - 225
     - 206.0
