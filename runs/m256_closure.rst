Derivative M256: first build and closure
========================================

The derivative was built in the working tree with ``make GRADE=m256`` on the
plan's constraints and flow (``doc/plan.rst``, "Derivative M256"), every
layout step on 8 threads. Release 1.3's levels were rebuilt first in the
same tree, since the derivative's top reads release 1.3's peak. The runs are
``m256-01`` to ``m256-11`` in ``runs/runs.csv``. The first lane build
(``m256-01`` to ``-04``) ran on the working tree at ``3d7fdae`` with the
variant's files not yet committed, before the two changes below; the
rebuilt lane and the top (``m256-05`` to ``-10``) ran on ``1ef39c0``, and
the first flat run (``m256-11``) with the checks of ``997b686``. Global
routes ran on 8 threads (``m256-02``, ``-06``) and on 4 (``m256-03``,
``-07``). The release build of the
derivative is recorded in ``runs/release_1.5.rst``.

Synthesis and first placement
-----------------------------

Synthesis of the derivative's lane met its own estimate with 11,551 cells
(release 1.3's lane: 11,568), of which 2,490 are registers, and the top's
own logic came to 4,226 cells. The floorplan script took the peak's outline
and contents from release 1.3's floorplan, which fixes the lane's height at
110.16 um, and sized the lane at 135.216 um wide from its 1,839.6 um2 of
cells and 5,586.0 um2 of macros. The die is 355.536 x 236.592 um
(84,117 um2, 1.50 : 1) against release 1.3's 84,321 um2.

Placed timing of the first lane at SS, with scan flops, clock gates, OCV and
uncertainty on ideal clocks, was +45.7 ps (``u_sums.cand`` to
``u_magnitude.metric``, the adder cone), inside the 50 ps (5% of the period)
that the plan allows. The first global route of the lane left no overflow
on any layer (``5_1_grt.log``), on 8 threads and again on 4 threads from a
copy of the same placement, where the routed database came out with the
same SHA-256. The tightest gcells (95% of what detailed routing can fill)
lay in the middle of the logic region at (62.7, 69.5), not at either macro
edge. Detailed routing left no violation, so the 512 data pins of each
macro edge were all reached on M4 at three tracks a pin.

.. list-table::
   :header-rows: 1

   * - Lane
     - Release 1.3
     - Derivative, first build
   * - Placed setup at SS (ps)
     - +21.7
     - +45.7
   * - Placed cells
     - 12,587
     - 12,074
   * - SLVT at placement
     - 11.3%
     - 15.5%
   * - Global-route overflow (tracks)
     - 4 edges, all with free tracks
     - 0
   * - Global-route wire length (um)
     - 141,916
     - 124,264

The first lane's sign-off (not kept, since the lane was built again below)
passed every check but ``rebuilt`` and ``record``, which need the committed
hand-off views and a recorded row: setup +85.5 ps at SS, hold +8.3 ps at FF,
24.72 mW at TT, 0.28% IR drop and no DRC fault.

Clock latency at the lane pins
------------------------------

The review of the plan (row M2) read the first lane's sign-off: its port
registers sat at a mean clock arrival of 357.5 ps at SS, against 413.3 ps in
release 1.3's lane and 417.8 ps in the reused peak. The derivative's lane
has two macros and one logic region where release 1.3's had four macros and
two regions, and its tree is about 55 ps shorter. On the release's 185 ps at
the lane pins, the lanes' registers would have run 60 ps ahead of the
peak's, and every port group between lane, top and peak would have moved by
that much in flat timing. The lane's constraints now assume 240 ps at the
lane pins for the derivative alone, the top's tree hook and latency stage
read the same figure, and the peak keeps 225 ps. The same build also took
the elaboration check of review row M1. Synthesis then gave 11,526 cells,
and the rebuilt lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - First build (185 ps)
     - Second build (240 ps)
   * - Placed setup at SS (ps)
     - +45.7
     - +35.9
   * - Sign-off setup at SS (ps)
     - +85.5
     - +45.0
   * - Sign-off hold at FF (ps)
     - +8.3
     - +7.1
   * - Mean clock arrival at the port registers, SS (ps)
     - 357.5
     - 413.7
   * - Global-route overflow, 8 and 4 threads
     - 0 and 0
     - 0 and 0

The second build's lane registers sit within a picosecond of release 1.3's
lane and 4 ps of the peak's. Its setup slack is 40 ps lower, on the same
adder cone, because synthesis builds the cone differently at the new
latency. Synthesis of the same sources gave the first build's 11,551 cells
with 185 ps at the pins and 11,526 with 240 ps, and placement read the cone
at +35.9 ps. The lane signs off at +45.0 ps, so no repair was tried. Its global route again has no overflow at 8 and 4 threads, and
the two routed databases are identical.

Record paths
------------

``make record-paths`` times the lane's record paths on the routed layout,
one session a corner, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Path, worst slack (ps)
     - Release 1.3 lane
     - Derivative lane
   * - Macro read into the record register, setup at SS
     - +595.1
     - +683.2
   * - Record register into the sums, setup at SS
     - +87.8
     - +63.7
   * - Adder cone, setup at SS
     - +43.2
     - +35.0
   * - Write data into the macros, setup at SS
     - +641.4
     - +642.2
   * - Write data into the macros, hold at FF
     - +22.7
     - +23.2

The read path keeps over 680 ps at SS, so the longer read wires cost it
nothing that matters. The record register into the sums lost 24 ps and the
adder cone 8 ps, and the cone still binds. The write side's hold at FF is
as in release 1.3 on the rebuilt lane (the review had read +9.1 ps at worst
on the first build with its own timing).

Top
---

The top was placed on the rebuilt lane's views and release 1.3's peak views
at +126.1 ps of setup at SS (``u_peak`` to ``scan_out[19]``). Its latency
stage brought the four lane pins to 237.8 to 240.2 ps against the 240 ps
target and the peak pin to 224.1 ps against 225 ps, with the top's
registers 7.3 ps later than the mean over the partitions' registers. The
flow's final report read +77.5 ps at SS, and detailed routing left no
violation.

Sign-off and flat timing in the working build
---------------------------------------------

The top's sign-off in the working build (``m256-10``) passed 27 checks,
among them ``slack`` (+64.6 ps at SS), hold (+4.1 ps at FF), ``clocks``,
``drc`` and ``lvs``. It failed ``ir``, ``levels`` and ``record``. ``levels``
and ``record`` failed because the lane's run had no committed hand-off views
and no recorded row yet, and because release 1.3's peak had been streamed
again (with the dates now zeroed) after its last sign-off run. That also
left the peak without power in the top's power and IR runs, so the IR
figures of this run (2.54% and 2.46%, at ``u_lane1`` and ``u_lane3``) are
not the derivative's. The release build (``runs/release_1.5.rst``) signs off
every level in order and has the figures.

The first flat run (``m256-11``, ``make checks GRADE=m256`` on those runs)
passed in both modes at SS and FF, so the lane's first budget set stands
(``doc/budgets.rst``, "Derivative M256"). Every other project check passed
on the same layouts: ``check-scan`` (25 top chains, 4 in each partition),
``check-outline``, ``check-vt`` (8.8% SLVT over the chip), ``check-clocks``,
``check-layers`` and ``check-partition-ir`` (1.10% and 1.51%).

Settings against release 1.3
----------------------------

``make GRADE=m256 settings-diff`` compares the flow's own variable dump of
each level with release 1.3's, build folders taken out:

.. code-block:: text

   dwe_lane:
   ADDITIONAL_LEFS: lef/fakeram_256x128.lef -> lef/fakeram7_256x256.lef
   ADDITIONAL_LIBS: lib/NLDM/fakeram_256x128.lib -> lib/NLDM/fakeram7_256x256.lib
   CORE_AREA: 134.352 -> 133.92
   DIE_AREA: 135.648 -> 135.216
   FAST_LIB_FILES: lib/NLDM/fakeram_256x128.lib -> lib/NLDM/fakeram7_256x256.lib
   LIB_FILES: lib/NLDM/fakeram_256x128.lib -> lib/NLDM/fakeram7_256x256.lib
   M256_RELEASE_FLOW: only in the variant: BUILD/flow
   PRE_IO_PLACEMENT_TCL: flow/dwe_lane/pins.tcl -> flow/dwe_lane/pins_m256.tcl
   SLOW_LIB_FILES: lib/NLDM/fakeram_256x128.lib -> lib/NLDM/fakeram7_256x256.lib
   TYPICAL_LIB_FILES: lib/NLDM/fakeram_256x128.lib -> lib/NLDM/fakeram7_256x256.lib
   YOSYS_DEPENDENCIES: lib/NLDM/fakeram_256x128.lib -> lib/NLDM/fakeram7_256x256.lib
   dwe_top:
   ADDITIONAL_LEFS: BUILD/flow/abstract/dwe_peak.lef -> BUILD/flow/views/dwe_peak.lef
   CORE_AREA: 354.24 -> 353.376
   DIE_AREA: 356.4 -> 355.536
   FAST_LIB_FILES: BUILD/flow/abstract/dwe_peak_fast.lib -> BUILD/flow/views/dwe_peak_fast.lib
   M256_PEAK_VIEWS: only in the variant: BUILD/flow/views
   M256_RELEASE_FLOW: only in the variant: BUILD/flow
   SLOW_LIB_FILES: BUILD/flow/abstract/dwe_peak_slow.lib -> BUILD/flow/views/dwe_peak_slow.lib

The top's peak entries differ only in where they point: the top reads
release 1.3's routed peak views at every stage, where release 1.3's top read
the peak's placed abstract until the peak was routed. Hold margins (8 ps in
the partitions, 5 ps at the top, 30 ps on the top's inputs), the tree's
25 ps skew bound, placement density and every repair setting are the same.
In the constraints, the derivative's entries give the lane release 1.3's
budgets and period and the top release 1.3's period, with the same
uncertainty (30 ps setup, 8 ps hold), OCV (0.95 and 1.05) and SRAM derate
(0.90 and 1.10). The one constraint that differs is the lane's assumed pin
latency, 240 ps against 185 ps (above), which the top's tree hook and
latency stage read too.
