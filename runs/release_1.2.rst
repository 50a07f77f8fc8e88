Release 1.2 build
=================

Release 1.2 was built in a fresh clone of commit ``c369016`` with
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's pinned
count. That built every level from synthesis to GDS, signed each one off
with ``--record``, and ran the project's checks (``make -k checks``) on the
same layouts; it took 46 minutes (04:37 to 05:23 UTC). ``make
handoff-record-runs`` then recorded the three runs as ``signoff-42``
(lane), ``signoff-43`` (peak) and ``signoff-44`` (top). ``make -k checks``
ran once more on its own with the same result, then ``make hold-classes``,
``make hold-classes-probe`` and ``make cell-breakdown``. ``signoff run
signoff/LEVEL.toml --release`` ran for each level as ``release-07`` to
``release-09``, and ``make handoff`` collected the hand-off
(``doc/handoff.rst``).

Release 1.2 follows release 1.1 (``9427057``, ``runs/release_1.1.rst``).
Its one aim was to recover hold buffers, area and power at every level
without changing what a user of the block sees; the causes and the changes
are in ``runs/hold_recovery.rst``. In short: hold is repaired on its own,
with the hold cells, only at ends that miss the margin, and buffers beyond
the margin come out again; the lane's scan chains follow its tree's leaves;
the lane's record banks are clocked ahead of the registers that write them;
and the top repairs hold once more after its latency ECO. The RTL, the
testbench, the constraints and their budgets, the uncertainties, the OCV,
the SRAM derates and the partition latencies are those of release 1.1.

A clone of ``c7947f5``, whose flow is that of ``c369016``, had built the
same layouts before (its DEFs have the same SHA-256 at every level:
``cc8c96f061bf...`` lane, ``a2752859483c...`` peak, ``f1dedf125296...``
top). Its partition views are the ones committed under ``handoff/`` in
``c369016``, which sign-off's ``rebuilt`` check then found equal to the
release build's (10 of 10 items for each partition).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff-42`` to ``-44``
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks, record within tolerance (``release-07``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks, record within tolerance (``release-08``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone (the two ``tool:`` rows), 27 checks
       passed, ``levels`` passing
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28
       checks passed, ``record`` among them (``release-09``)

The top is therefore not signed off: only SIGNOFF PASS counts, and its
sign-off stays OPEN on the two IR-drop rows of ``signoff/pending``.
Excerpts of all six runs are in ``runs/excerpts``.

Hold buffers
------------

``make hold-classes`` on the release layouts, by level (the class tables
are in ``runs/hold_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - ``dwe_lane`` (each of four)
     - 3,381
     - 525
   * - ``dwe_peak``
     - 1,152
     - 332
   * - ``dwe_top``
     - 3,438
     - 919
   * - chip
     - 18,114
     - 3,351

Every hold buffer binds at the fast corner. ``make hold-classes-probe``
passed: the table failed on the dangling buffer that it adds.

Timing
------

Worst slack in ps, ``func`` mode, from ``signoff-42`` to ``-44`` (TNS 0
everywhere), with release 1.1 in brackets:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``dwe_lane``
     - +52.8 (+82.5)
     - +231.8
     - +271.8
     - +12.3
     - +11.6
     - +6.3 (+6.9)
   * - ``dwe_peak``
     - +77.6 (+52.7)
     - +169.5
     - +218.6
     - +17.6
     - +12.1
     - +6.0 (+11.3)
   * - ``dwe_top``
     - +72.3 (+73.7)
     - +195.1
     - +255.9
     - +17.9
     - +11.1
     - +5.2 (+5.6)

``shift`` mode has at least +287 ps of setup at every level (the top's at
SS). Every level keeps at least +30 ps of setup at SS. The lane's setup
fell from +82.5 to +52.8 ps. Its worst path is an adder between two of its
registers (``u_sums.cand`` to ``u_magnitude.metric``), as it was in release
1.1, where an earlier draft of this record said the path was new. The cause
of the 30 ps was traced later, in ``runs/lane_setup_trace.rst``. Hold keeps the margins that
the repair aims at: with the padding gone, hold at FF is 5 to 7 ps at
every level, where the peak had 11.3 ps.

Flat timing across both levels (``make flat-timing``, OpenSTA, sign-off's
parasitics of all three levels) passes in both modes at SS and FF, at every
partition port group, every top port group and over the whole design:

.. code-block:: text

  mode  corner instance ports    pins     setup        TNS      hold        TNS
  func  SS     dwe_top  all                52.8        0.0      12.3        0.0
  func  SS     u_lane0  res_*      61     352.5                110.6
  func  SS     u_peak   eg_*      133      52.8                 52.6
  func  FF     dwe_top  all               245.3        0.0       5.2        0.0
  func  FF     u_lane3  cell_*     30     761.0                 18.3
  func  FF     u_peak   res_*     220     715.1                 13.0
  func  FF     u_peak   eg_*      133     245.3                 25.0
  func  FF     dwe_top  ig_*      154     383.4                 48.5
  func  FF     dwe_top  reg_*      73    5385.4                  6.0
  shift SS     dwe_top  all               263.9        0.0      22.6        0.0
  shift FF     dwe_top  all               583.2        0.0       5.2        0.0
  flat timing: every slack is positive

Every lane group holds at least 352.5 ps of setup and 18.3 ps of hold flat,
the peak's groups at least 52.8 and 13.0 ps, and the top's own groups at
least 6.0 ps of hold (``reg_*``, on ``clk_reg``). The full table is in
``doc/budgets.rst``.

Clocks
------

``make check-clocks`` passes at SS; the FF pin latencies are reported and
stay open as ``check-clocks:FF``. Partition clock pins, sign-off's
parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed
     - SS
     - FF
   * - ``u_lane0/clk``
     - 185
     - 193.3
     - 110.7
   * - ``u_lane1/clk``
     - 185
     - 187.4
     - 105.7
   * - ``u_lane2/clk``
     - 185
     - 195.4
     - 111.9
   * - ``u_lane3/clk``
     - 185
     - 186.5
     - 106.0
   * - ``u_peak/clk``
     - 225
     - 235.6
     - 139.3

The lanes lie 8.9 ps apart at SS (4.8 ps in release 1.1); the latency ECO
reports ``u_lane0``, ``u_lane2`` and ``u_peak`` at the closest it reached,
over its own 6 ps tolerance, and all five pins stay well within the 30 ps
that the check allows. Each level's registers stay within 50 ps of their mean
(lane 11.6 ps, peak 15.4 ps, top 17.2 ps at SS).

Power and IR drop
-----------------

Power at TT with the workload's activity, from sign-off's power check, in
mW (release 1.1 in brackets):

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Leakage
     - Clock
     - Macros
   * - ``dwe_lane``
     - 31.14 (32.54)
     - 0.544 (0.555)
     - 1.858 (1.859)
     - 21.39 (21.39)
   * - ``dwe_peak``
     - 18.81 (18.86)
     - 0.539 (0.540)
     - 0.733 (0.735)
     - 16.08 (16.08)
   * - ``dwe_top``, with the partitions: the chip
     - 150.28 (156.51)
     - 0.140 (0.143)
     - 0.764 (0.842)
     - 147.40 (153.03)

The top's leakage and clock figures are its own cells'; its macro figure
holds the partitions and the aiding table. Over the lane's own cells the
power fell from 11.15 to 9.75 mW, most of it combinational (4.84 to
3.46 mW), where the hold buffers were.

Sign-off 1.6d reads the top's drop at 4.80% (VDD, 33.6 mV) and 6.84% (VSS,
47.9 mV) at ``u_peak`` against 2%, with each partition's current on one row
of its M5 pins; these stay the two ``tool:`` rows. ``make
check-partition-ir`` on the release 1.2 layout:

.. code-block:: text

  net  instance           one row           spread   limit 2.0%
  VDD  u_peak      4.80%   33.6 mV   1.20%    8.4 mV   pass
  VSS  u_peak      6.83%   47.8 mV   1.17%    8.2 mV   pass
  VSS  all         6.83%   47.8 mV   1.64%   11.5 mV   pass

  net  instance  top spread     own     sum   limit 3.0%
  VDD  u_peak         1.20%   0.31%   1.51%   pass
  VSS  u_lane2        1.13%   0.38%   1.52%   pass
  VSS  u_peak         1.17%   0.37%   1.54%   pass

The grid is unchanged since ``signoff-29``.

Cells
-----

``make cell-breakdown`` on the sign-off layouts (release 1.1 in brackets):

.. list-table::
   :header-rows: 1

   * - Cells
     - ``dwe_lane``
     - ``dwe_peak``
     - ``dwe_top``
     - Chip
   * - synthesized logic
     - 11,463
     - 13,101
     - 4,198
     - 63,151
   * - timing repair
     - 770
     - 1,125
     - 1,900
     - 6,105
   * - hold buffers
     - 525 (3,381)
     - 332 (1,152)
     - 919 (3,438)
     - 3,351 (18,114)
   * - clock tree
     - 215
     - 220
     - 111
     - 1,191
   * - port buffers
     - 112
     - 518
     - 420
     - 1,386
   * - spares
     - 147
     - 161
     - 98
     - 847
   * - placed, without taps
     - 13,232 (16,094)
     - 15,457 (16,277)
     - 7,646 (10,257)
     - 76,031 (90,910)
   * - taps
     - 1,970
     - 1,973
     - 4,001
     - 13,854

Cell area over the chip fell from 12,923 to 11,615 um2 (4 x 2,006.7 +
2,560.3 + 1,027.5, sign-off's figures). The chip's 76,031 placed cells
stand further from the plan's estimate of about 116,000; the lane is still
built with ``STATES`` = 8, the largest legal value, and the design is
neither padded nor cut. SLVT cells are 7.4% of the chip (lane 10.3%, peak
0.3%, top 2.1%) against at most 28%. The outline is unchanged (356.4 x
236.6 um, 84,321 um2, channels at most 11.95 um), every scan chain shifts,
and the spares are the same 847.

Peak routing
------------

The peak's global route ended with no overflow on 8 threads in the release
build, and on 4 threads from the same placement and tree (a copy of the
clone of ``c7947f5``, whose database after the tree has the same checksum
as the release build's, with the stage run at ``NUM_CORES=4`` and the
flow's settings)::

  Total           735555        285059           38.75%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (3.4, 135.7) (5.7, 137.9) um: 110% of what detailed routing can fill; 3.1% of the die is above 100%.

After the repairs on the global routes the incremental routes left no
overflow at either count: the flow writes
``congestion_post_repair_design.rpt`` and ``congestion_post_repair_timing.rpt``
only where some is left, and neither was written. Every level routed with
no router violation, and DRC and LVS pass at every level.

Hand-off
--------

``make handoff`` collected every file and compared the written constraints
with their source form (``build/handoff/sdc_comparison.txt``): every level,
mode and corner timed every endpoint the same to 0.000 ps, against the
3 ps tolerance::

  level     mode   corner endpoints  setup ps   hold ps  worst setup, hold (source)
  dwe_lane  func   FF          5620     0.000     0.000  271.768, 6.342
  dwe_peak  func   SS          6384     0.000     0.000  77.612, 17.638
  dwe_top   func   FF          3241     0.000     0.000  255.867, 5.223
  dwe_top   func   SS          3241     0.000     0.000  72.344, 17.948
  largest difference 0.000 ps, tolerance 3 ps

Its last step, the manifest, named the build's runs without help: ``make
handoff-record-runs`` had recorded ``signoff-42`` to ``-44`` at
``c369016`` in the clone's run table, and the manifest took, for each level,
the first run recorded at the build's commit with the report's setup and
hold. ``handoff/manifest.txt`` lists the 50 files, with ``c369016`` and no
mark of changes for the constraints: the run table and ``runs/signoff.csv``,
which the build renews, no longer count as changes to the checkout. In
release 1.1 this step had named release 1.0's runs by default and stopped
on their figures.

The new rule was shown to stop once on runs that don't match the build: run
on the release 1.1 build (the clone of ``9427057``) with a run table that
lacks that build's runs, it stopped with::

  manifest: no recorded sign-off run of dwe_lane matches this build (commit 9427057, setup and hold (82.5, 6.9) ps in build/signoff/dwe_lane); the last recorded is release-01 at ab1293d with (82.5, 6.9) ps; record the build's runs with make handoff-record-runs

Release 1.0's lane had the same figures; its commit tells the two apart.
With the full table it named ``signoff-39`` to ``-41``.

What was not run
----------------

No gate-level simulation beyond sign-off's own was run on the release
layouts.
