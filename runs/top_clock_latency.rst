Top clock latency on extracted wires
====================================

The top's tree starts at a root buffer in the die centre. Each partition
clock pin has a branch of its own from the root, padded with delay buffers
to the latency that the partition's constraints assume (185 ps at every lane
pin, 225 ps at the peak's, at SS), and the top's register tree is delayed so
that its registers see the mean arrival at the partitions' registers. The
tree hook (``flow/dwe_top/clock_partitions.tcl``) pads on placement
estimates. On the clean rebuild (``signoff-32``) sign-off's parasitics put
the lane pins at 144.2 to 170.5 ps and the peak's at 206.0 ps, and
``check-clocks`` failed on ``u_lane0`` and ``u_lane2``.

Cause
-----

The hook had read every lane pin at 194.7 ps (late arrival). The extracted
routes are faster than the estimate, and by different amounts on the near
and far lanes: the unpadded branches of ``u_lane0`` and ``u_lane2`` came out
40 ps early, the branches of ``u_lane1`` and ``u_lane3`` with one delay
buffer 13 and 14 ps early. Equal estimates thus left 26 ps between the lanes, and
no padding at the tree stage can see that.

Fix
---

A new stage, ``5_4_latency_eco`` (``flow/dwe_top/latency_eco.tcl``), runs on
the routed and filled top before the GDS, in a session that loads the slow
corner alone. It takes the fillers out, extracts the routes with the
platform's rules, writes and reads back the SPEF, and measures each
partition pin and the mean arrival at the top's registers, taking the middle
of the early and late arrival as ``check-clocks`` does. Targets come from
``set_clock_latency -source`` in each partition's constraints. The register
tree's target is the mean over the partitions of the pin target plus the
partition's own mean insertion, read from its slow view as the middle of the
earliest and latest clock tree path at the pin's slew. The lanes share one
target, raised only where a lane without delay buffers is already later.

Each branch is then moved by the distance still to go, judged on placement
estimates: a buffer is added at the pin while even the slowest size of the
nearest delay buffer is early, taken out while its fastest size is later by
over half its own delay, and the nearest one is otherwise sized to land
closest. Only the new and resized cells are legalized, the wires of the nets
on them are destroyed, and global routing (incremental) and detailed routing
mend them. The round repeats on a new extraction until every pin is within
1 ps and the register tree within 4 ps, or no size comes closer, for at
most six rounds. Fill and the supply connections follow, and the result goes
on as ``5_route.odb``. ``make signoff`` reaches the stage through
``gds-dwe_top``.

On the clean rebuild's layouts the stage stopped after four rounds with
eight delay buffers added (one on the register tree, the others at the lane
and peak pins) and two sized down. Run ``clock-01`` is the top rebuilt from
its tree stage to GDS through the new stage at commit ``df03a84``, on 4
threads (``FLOW_CORES=4``); the flow's pinned count of 8 was not run. The
partitions are the clean rebuild's, unchanged. Two such rebuilds gave the
same DEF byte for byte.

Results
-------

Latency at the partition clock pins, in ps, as the flow's extraction
(``clock-01``) and sign-off's (``clock-02``) read it, with sign-off's before
the stage (``signoff-32``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed at SS
     - SS before
     - SS flow
     - SS sign-off
     - FF before
     - FF flow
     - FF sign-off
   * - ``u_lane0/clk``
     - 185
     - 144.7
     - 185.2
     - 189.3
     - 86.0
     - 104.8
     - 108.3
   * - ``u_lane1/clk``
     - 185
     - 170.5
     - 186.6
     - 188.7
     - 96.1
     - 103.8
     - 106.1
   * - ``u_lane2/clk``
     - 185
     - 144.2
     - 185.5
     - 188.4
     - 85.7
     - 105.2
     - 108.1
   * - ``u_lane3/clk``
     - 185
     - 168.9
     - 186.2
     - 186.9
     - 94.8
     - 103.3
     - 104.7
   * - ``u_peak/clk``
     - 225
     - 206.0
     - 226.6
     - 230.8
     - 121.2
     - 132.0
     - 136.0
   * - lane spread
     -
     - 26.3
     - 1.4
     - 2.4
     - 10.4
     - 1.9
     - 3.6
   * - top registers (mean)
     -
     - 392.4
     - 404.9
     - 407.5
     - 229.7
     - 235.2
     - 238.4

Sign-off reads every pin 0.7 to 4.2 ps later than the flow at SS, and 1.4
to 4.0 ps at FF. The resistances of the two extractions agree within 1%, but
sign-off gives the long branch wires 10 to 20% more capacitance (12.0 against
10.0 fF on the ``u_lane0`` branch). The flow's extractor gave the same result
with a wider reach for coupling and a deeper context, so the difference
stays, and it is what widens the lane spread from 1.4 to 2.4 ps.

``make check-clocks`` on the sign-off layouts (the top's from ``clock-02``,
the partitions' from ``signoff-30`` and ``signoff-31``)::

  pass  dwe_top   SS  u_lane0/clk latency    189.3 ps, assumed 185 ps (within 30)
  pass  dwe_top   SS  u_lane1/clk latency    188.7 ps, assumed 185 ps (within 30)
  pass  dwe_top   SS  u_lane2/clk latency    188.4 ps, assumed 185 ps (within 30)
  pass  dwe_top   SS  u_lane3/clk latency    186.9 ps, assumed 185 ps (within 30)
  pass  dwe_top   SS  u_peak/clk latency     230.8 ps, assumed 225 ps (within 30)
  pass  flat u_lane2 SS  clk latency            169.9 ps, assumed 185 ps (within 30)
  pass  flat u_peak SS  clk latency            229.5 ps, assumed 225 ps (within 30)
  clocks: every check passed

The flat rows put the lanes 12 to 16 ps under their pin figures (169.9 to
175.1 ps). The lane's own run adds the delay of a driving cell (BUFx4) after
the assumed latency, where in the chip the last buffer's delay is already
part of the pin figure.

Timing of the top in sign-off and flat (``make flat-timing``), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff-32``)
     - After (``clock-02``)
   * - top setup, func SS
     - +43.3
     - +34.7
   * - top hold, FF
     - +4.8
     - +4.8
   * - flat setup, func SS, whole chip
     - +35.9
     - +40.5
   * - flat hold, func FF, whole chip
     - +4.4
     - +4.8
   * - flat hold, func FF, ``u_peak`` ``res_*``
     - +17.1
     - +9.9
   * - flat hold, func FF, ``u_peak`` ``eg_*``
     - +11.1
     - +8.2

The top's worst setup path is still ``u_peak`` to ``scan_out[16]``: the
peak's pin moved 25 ps later and the register tree, which sets the port's
reference, 15 ps. The top's worst hold is the ``reg_addr[0]`` port register
on ``clk_reg``, which the stage does not touch. Hold from the top into the
peak lost 7 ps at FF and stays positive.

Open
----

- At FF the pins reach 104.7 to 108.3 ps (lanes) and 136.0 ps (peak). The
  constraints assume one source latency at every corner, and a tree of cells
  scales with the corner (FF is 0.57 of SS here), so no buffered tree meets
  185 ps at both. ``check-clocks`` judges the pin latency at SS, as before.
  The port budgets count from the mean arrival, so the figure itself moves
  no budget.
- One register tree serves both kinds of partition. Flat at SS the top's
  registers sit 31 to 37 ps after the lanes' (371 to 376 ps) and 107 ps
  before the peak's (515 ps); before the stage these were 35 to 56 ps and 99 ps.
- The flow's final report reads ``u_peak`` to ``scan_out[16]`` at -5.2 ps,
  against +34.7 ps in sign-off. The flow's constraints keep the port
  reference register that was picked at the tree stage, which lies about
  40 ps ahead of sign-off's (the gap was the same before, +4.5 against
  +43.3).
- ``clock-02`` is a whole sign-off run of the top without ``--record``,
  made in this work tree without the partitions' own sign-off reports. It
  passes ``drc``, ``lvs`` and every timing group, and fails ``levels`` and
  ``record`` for those missing reports alone: the partitions count without
  their power (7.4 mW against the recorded 155.4 mW), so its ``ir`` pass
  stands for nothing either. The partitions' new floorplans are not in
  these layouts; the stage reads whatever views and routes come.
