Sign-off after the rebudget
===========================

After the one rebudget of ``doc/budgets.rst`` every level was laid out
again from its floorplan: the lane and the peak on their new constraints,
then the top on the new partition views, with the clock targets of 185 and
225 ps, the denser M8 mesh of ``runs/dwe_top_ir_grid.rst`` and ``scan_en``
given the five core periods into the ``clk_reg`` chain. All three were then
signed off in order, on commit ``fd9244a``: ``signoff-27`` (lane),
``signoff-28`` (peak) and ``signoff-29`` (top), each with ``--record``.

Layout flow
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Flow setup WNS (ps)
     - Flow hold (ps)
     - Derated overflow (tracks)
     - Router violations
   * - ``dwe_lane``
     - +105.4
     - +11.4
     - 3
     - 0
   * - ``dwe_peak``
     - +16.9
     - +6.5
     - 3,839
     - 0
   * - ``dwe_top``
     - +32.4 (was -89.3)
     - +7.5
     - 0
     - 0

The top's flow WNS no longer stops at ``scan_en``: its paths into the
``clk_reg`` registers were held to the 1,000 ps bound between the clocks,
which took over from the five cycles of its ``clk`` paths. They now carry
the same five core periods (``constraints/dwe_top.sdc``, layout flow only).

The top tree reached the lane pins at 190 to 194 ps and the peak's at
226 ps, at placement, against targets of 185 and 225 ps. The lanes came in
above 185 ps without padding, so the target became the latest lane's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - IR drop
     - Time
   * - ``dwe_lane``
     - PASS
     - +108.8 (was +93.0)
     - +11.4
     - 0.41%
     - 4 min 8 s
   * - ``dwe_peak``
     - PASS
     - +27.9 (was +35.1)
     - +5.5
     - 0.43%
     - 7 min 54 s
   * - ``dwe_top``
     - OPEN
     - +27.6 (was +22.3)
     - +7.3
     - 4.81% VDD, 6.86% VSS
     - 24 min 42 s, 20 min of it in ``drc``

The peak's worst setup path is ``eg_ready`` into the egress clock gate,
whose budget the specification fixes, so the rebudget did not touch it. The
top's one open item is the IR drop, listed with a ``tool:`` reason in
``signoff/pending``::

  fail drop/VDD: 4.8084 % (at most 2), 33.7 mV at u_peak (331.512, 118.26)
  fail drop/VSS: 6.8583 % (at most 2), 48 mV at u_peak (331.32, 118.26)

``drc`` and ``lvs`` pass on the denser mesh, and ``levels`` passes on the
fresh partition runs.

Project checks
--------------

``make -k checks THREADS=8`` on the three sign-off layouts took 12 min 5 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``check-scan-LEVEL``
     - pass
     - every chain of the three levels shifts its traced length
   * - ``check-outline``
     - pass
     - 356.4 x 236.6 um (1.506 to 1), widest plain channel 11.952 um
   * - ``check-vt``
     - pass
     - SLVT 8.1% (lane), 9.7% (peak), 3.3% (top), 7.9% over the chip
   * - ``check-layers``
     - pass
     - top supply on M8 (30,196 um) and M9 (15,326 um) only
   * - ``flat-timing``
     - pass
     - +29.8 ps setup at SS, +2.4 ps hold at FF, tables in ``doc/budgets.rst``
   * - ``check-partition-ir``
     - pass
     - 1.21% (VDD) and 1.51% (VSS) with the partitions' current spread
   * - ``check-clocks``
     - FAIL
     - ``u_lane0``, ``u_lane2`` and ``u_peak`` clock pins early

The clock check fails on the latencies that the rebudget set. The top's
tree hook padded the pins on placement estimates, where the lanes read 190
to 194 ps and the peak 226 ps. Extracted, at SS, they are these:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed (ps)
     - Top (ps)
     - Flat (ps)
     - Result
   * - ``u_lane0/clk``
     - 185
     - 143.6
     - 141.6
     - FAIL
   * - ``u_lane1/clk``
     - 185
     - 164.1
     - 156.6
     - pass
   * - ``u_lane2/clk``
     - 185
     - 143.0
     - 140.4
     - FAIL
   * - ``u_lane3/clk``
     - 185
     - 164.5
     - 157.1
     - pass
   * - ``u_peak/clk``
     - 225
     - 153.0
     - 161.5
     - FAIL

So the routed tree reaches the pins 20 to 70 ps earlier than the hook's
estimate, and the western lanes 21 ps before the eastern ones. The first
round showed the same gap (140 to 162 ps against 177 to 183 ps estimated),
and the figures that this rebudget took for "what the tree delivers" were
the estimated ones. Port timing does not suffer, since every budget counts
from the mean register arrival and flat timing passes at every group, but
the tree does not deliver the assumed latency, and not one latency for the
four lanes.

Open
----

- ``check-clocks``: the tree hook must pad on routed delays, or on an
  estimate calibrated against them, to bring the lanes to 185 ps and the
  peak to 225 ps within the 30 ps allowance. This needs a new top layout
  and its sign-off, and no change of budget.
- ``ir`` at the top stays open under the ``tool:`` rows (see
  ``runs/dwe_top_ir_grid.rst``).
- The peak's derated global-route overflow stays (see
  ``runs/peak_congestion_floorplan.rst``).
