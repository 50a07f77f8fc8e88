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

The 0.50 failure shows that the strip is close to its limit either way and
that the result moves with the placement draw. We keep 0.55 for the peak.
The lasting fix is a wider logic strip, which the 52% start utilization
rules out, or a peak whose map column and logic trade places along the
spine, which is a floorplan change for the next pass.
