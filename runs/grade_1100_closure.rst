1.1 GHz grade: first build and closure
======================================

The grade was built in the working tree with ``make GRADE=1100`` on the
constraints and flow of the grade's plan (``doc/plan.rst``, "1.1 GHz
grade"), each level on 4 to 8 threads. The runs are ``g1100-01`` to
``g1100-11`` in ``runs/runs.csv``, under commit ``1efb9a8``, which holds
their files. The first build (``g1100-01`` to ``-05``) ran before the lane's
setting below was added. These runs decided the grade's one
flow setting and its budgets. The release build of the grade is recorded in
``runs/release_1.4.rst``.

Synthesis and first placement
-----------------------------

Synthesis at 909 ps met its own estimate at every level (lane 11,681 cells,
peak 13,219, top 4,245, against 11,568, 13,195 and 4,219 at 1,000 ps). The
floorplan script sized the levels from these netlists: the lane's die grew
from 14,943 to 14,991 um2 and the top's to 357.264 x 236.592 um
(84,525 um2, 1.51 : 1), inside the 85,000 um2 of the outline goal.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty on
ideal clocks (``3_place_setup.rpt``), against 5% of the period (45.5 ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst placed slack (ps)
     - Worst path
   * - ``dwe_lane``
     - +59.6
     - ``u_sums.cand[188]`` to ``u_magnitude.metric[95]``, the adder cone
   * - ``dwe_peak``
     - +38.3
     - ``eg_ready`` to ``u_egress.eg_data[118]``
   * - ``dwe_top``
     - +70.1
     - ``u_peak`` to ``scan_out[18]``

No level was short, so every level went on to routing unchanged. The
floorplan and scan checks (``make check-LEVEL GRADE=1100``) pass at all three
levels: the top's die is as planned, its six macros are placed in their
planned orientations, and every chain and scan enable tree is complete
(2,490, 3,034 and 1,269 scan flops).

First routed build
------------------

The first build routed every level with no overflow. The flow's final
reports read +80.5 ps (lane), +33.3 ps (peak) and +53.0 ps (top) at SS.
Sign-off on the partitions:

- lane, first build: setup +88.4 ps, hold +6.9 ps, power 33.37 mW. Every
  check passed but ``record``, since the grade had no recorded row yet. The
  run was not kept, because the lane was built again (below).
- peak: SIGNOFF PASS with setup +42.1 ps (``eg_ready`` into the egress port
  register), hold +4.5 ps and power 20.05 mW. This layout is the grade's
  peak.

The peak's ``eg_ready`` path, -43.4 ps by the plan's estimate on release
1.3's layout at the new budget of 600 ps, was closed by the peak's own
repair at 909 ps: the path that took 264 ps from pin to register in release
1.3 now passes with 42.1 ps to spare.

The lane's adder cone
---------------------

``runs/lane_setup_trace.rst`` found that the repair after the tree sizes
every cell for slack and area whenever any end fails, and so trades the
SLVT cells of an adder cone that meets at the time for area. In the grade's
first build the repair after the tree started with no end failing (+5.3 ps
estimated) and still resized 1,146 cells, 648 of them by threshold. To see
what it did to the cone, ``make cone-vt`` counts the SLVT cells among the
combinational cells between the ``u_sums.cand`` and ``u_magnitude.metric``
registers in each saved stage (``flow/cone_vt.tcl``).

Each trial ran the lane from its tree on the first build's placement, with
the repair changed only in scratch copies of the hooks:

.. list-table::
   :header-rows: 1

   * - Repair after the tree / on global routes
     - Cone SLVT: placed / tree / routes / final
     - Flow slack (ps)
   * - as release 1.3 (the first build)
     - 449 / 374 / 637 / 637
     - +80.5
   * - a setup margin of 25 ps on both
     - 449 / 341 / 330 / 330
     - +53.7
   * - failing paths only / as release 1.3
     - 449 / 449 / 429 / 429
     - +41.4
   * - failing paths only / failing paths only
     - 449 / 449 / 449 / 449
     - +30.7
   * - no cell sized down / as release 1.3
     - 449 / 512 / 484 / 484
     - +57.1

The cone has 1,896 to 1,907 cells and 512 launch registers in every trial.
The first build lost 75 of the cone's 449 SLVT cells in the repair after
the tree, and the repair on global routes then gave it 263 more. Release
1.3's lane, counted the same way, went 439 / 495 / 447 / 447. A setup margin
makes the repair after the tree trade more, not less, since every end under
the margin counts as failing and all cells are sized together. Cutting the
repair to failing paths keeps the cone as placed but leaves it slower.
Forbidding only the trade, so that the repair after the tree may size cells
up but never down, keeps every SLVT cell of the cone and adds 63, and the
repair on global routes then gives back 28.

The grade takes the last setting for the lane (``TREE_REPAIR_KEEP_SIZES``
in ``flow/grade_1100.mk``, read by ``flow/sram_clock_attach.tcl``). It meets
the plan, which asks that the cone keep its SLVT cells through the repair
after the tree, and it is no blanket swap: no cell is set to SLVT by the
flow, and the repair chooses each one. It does cost slack against the first
build, whose repair on global routes happened to swap more of the cone to
SLVT: the rebuilt lane signs off at +68.2 ps, against +88.4 ps.

.. list-table::
   :header-rows: 1

   * - Lane at SS
     - First build
     - Grade lane
   * - Sign-off setup / hold (ps)
     - +88.4 / +6.9
     - +68.2 / +6.0
   * - Worst path
     - ``u_sums.cand[399]`` to ``u_magnitude.metric[191]``
     - the same cone
   * - Cone SLVT cells, final
     - 637
     - 484
   * - Power at TT (mW)
     - 33.37
     - 33.37

What was not tried: a change to the scan restitch itself. In the grade the
restitch left the repair after the tree with no failing end, so its start
state did not drive the trade here.

Sign-off of the working build
-----------------------------

With the lane rebuilt, sign-off ran on the working build's three levels:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS / hold FF (ps)
     - Power at TT (mW)
   * - ``dwe_lane_1100``
     - PASS
     - +68.2 / +6.0
     - 33.37
   * - ``dwe_peak_1100``
     - PASS
     - +42.1 / +4.5
     - 20.05
   * - ``dwe_top_1100``
     - FAIL on ``power``, ``ir`` and ``levels``
     - +73.5 / +6.0
     - see below

Every other check of the top passed, ``drc`` and ``lvs`` among them. Its
``power``, ``ir`` and ``levels`` could not read the lane's run, because the
lane's second run was still writing it: the runs had been started side by
side. Run again alone (``--only power,ir,levels``), ``levels`` failed on the
peak, whose GDS had been streamed again by a later make with a new date in
its header, so that no run of the peak had judged it, and ``ir`` read 3.43%
(VDD) and 3.28% (VSS) without the peak's current. These figures are not
used. The release build (``runs/release_1.4.rst``) builds and signs off each
level once, in order.

First flat run and the budgets
------------------------------

The first flat run of the grade (``make flat-timing GRADE=1100
CHECK_STAGE=routed``, the flow's extracted parasitics of the first build)
passed every port group at SS and FF in ``func`` mode, the worst at the
peak's ``eg_*`` group with +62.4 ps setup at SS and +21.2 ps hold at FF. No
group was short, so the first budget sets stand, and the one rebudget that
the plan allows was not used. ``doc/budgets.rst`` has the figures of each
group. This run's ``shift`` sessions overlapped the lane's rebuild and are
not counted; the checks on the sign-off layouts repeat both modes.

Settings against release 1.3
----------------------------

The grade changes the constraints' period and partition budgets (by
``DWE_GRADE``) and one flow setting. Uncertainty (30 ps setup, 8 ps hold),
the 5% derates and the SRAMs' 10%, the hold margins (8 ps in the partitions,
5 ps at the top), the top's 30 ps input hold margin, the tree's 25 ps skew
bound, placement density, spare cells and the routing layers are release
1.3's. The flow's own settings differ only by ``flow/grade_1100.mk``::

  ifeq ($(DESIGN_NAME),dwe_lane)
  export TREE_REPAIR_KEEP_SIZES = 1
  endif

and the constraints by each grade's row of the budget tables:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.3
     - Grade
   * - ``clk`` period in ``func`` (ps)
     - 1,000
     - 909
   * - lane ``cell_*`` and ``rst_n`` in, ``res_*`` out (ps)
     - 530, 600
     - 480, 540
   * - peak ``res_*`` in, ``ctl_*`` and ``rst_n`` in, ``sts_*`` out (ps)
     - 570, 600, 580
     - 490, 580, 590
   * - peak ``eg_ready`` in, ``eg_*`` out (ps)
     - 570, 570
     - 600, 600
   * - top crossing and reset bounds (one core period, ps)
     - 1,000
     - 909
