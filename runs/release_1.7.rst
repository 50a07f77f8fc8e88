Release 1.7 build
=================

Release 1.7 was built in a fresh clone of commit ``c18646c`` with ``make
signoff SIGNOFF_FLAGS=--record`` (05:16 to 07:22 UTC, 126 minutes, 21 GB).
As in release 1.6, the target ran release 1.3 in ``build/`` beside two
background jobs, the 1.1 GHz grade followed by the derivative M256 in one
and the wide derivative in the other, each in its own build folder, with
the project's checks on every top and the long revision B run on the RTL.
``make hold-classes``, ``make cell-breakdown`` and ``make record-paths``
followed, then ``signoff run signoff/NAME.toml --release`` for every
configuration in four queues on 4 threads each (07:24 to 09:14 UTC, 110 minutes), then
``make handoff`` (09:15 to 09:41 UTC) and ``make layout-hashes``. The first
start of the clone, at ``f454868``, was stopped after a minute, before any
layout, so that the scan, grid and ECO scripts could be folded first (see
"Scripts that repeated each other").

Every layout as release 1.6's
-----------------------------

Every routed DEF and GDS has release 1.6's SHA-256. Release 1.6's column
is its hand-off manifest, release 1.7's the build's routed files as ``make
layout-hashes`` read them, which the new hand-off manifest lists with the
same SHA-256:

.. list-table::
   :header-rows: 1

   * - Configuration
     - DEF, release 1.6 and 1.7
     - GDS, release 1.6 and 1.7
   * - ``dwe_lane``
     - ``cc8c96f061bf...``, ``cc8c96f061bf...``
     - ``c11ccd5d1495...``, ``c11ccd5d1495...``
   * - ``dwe_peak``
     - ``a2752859483c...``, ``a2752859483c...``
     - ``a6465cf05542...``, ``a6465cf05542...``
   * - ``dwe_top``
     - ``f1dedf125296...``, ``f1dedf125296...``
     - ``c633bef4442c...``, ``c633bef4442c...``
   * - ``dwe_top_revb``
     - ``621e9ae01226...``, ``621e9ae01226...``
     - ``d9108b870f6b...``, ``d9108b870f6b...``
   * - ``dwe_lane_1100``
     - ``da2ce4189926...``, ``da2ce4189926...``
     - ``57e01f312bb9...``, ``57e01f312bb9...``
   * - ``dwe_peak_1100``
     - ``37d398981b51...``, ``37d398981b51...``
     - ``453983001eac...``, ``453983001eac...``
   * - ``dwe_top_1100``
     - ``a833c4ab2be8...``, ``a833c4ab2be8...``
     - ``71ab8f1815a1...``, ``71ab8f1815a1...``
   * - ``dwe_lane_m256``
     - ``137bdf28c244...``, ``137bdf28c244...``
     - ``f0a4bc5e738e...``, ``f0a4bc5e738e...``
   * - ``dwe_top_m256``
     - ``9da2be3e13ea...``, ``9da2be3e13ea...``
     - ``d2c83743f0a1...``, ``d2c83743f0a1...``
   * - ``dwe_lane_wide``
     - ``2e131163bfe7...``, ``2e131163bfe7...``
     - ``e24fef106e7e...``, ``e24fef106e7e...``
   * - ``dwe_peak_wide``
     - ``78b3cf81e254...``, ``78b3cf81e254...``
     - ``2c39ad9d9a4e...``, ``2c39ad9d9a4e...``
   * - ``dwe_top_wide``
     - ``e0bb3f65ff2b...``, ``e0bb3f65ff2b...``
     - ``9b00cbe09113...``, ``9b00cbe09113...``

``make layout-hashes`` lists 72 files of the build: each build folder's
``floorplan.json``, and for every level its ``floorplan.mk`` and
``macros.tcl`` from the floorplan script, the placed macros
(``2_2_floorplan_macro.tcl``) and pins (``3_2_place_iop.tcl``), and the
routed DEF and GDS. Against the working build, whose DEFs are release
1.6's, 71 are equal. The one that differs is revision B's GDS, where this
build has release 1.6's ``d9108b870f6b...`` and the working build
``42a655583732...``: the working build's revision B had been streamed
again from an older top GDS, and a copy of the working build remade it with
release 1.6's SHA-256. The list is committed as
``runs/layout_hashes_1.7.tsv``, for the next release to compare with.

The sign-off figures are release 1.6's. ``--record`` wrote
``runs/signoff.csv`` again in the clone, and it came out unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks (``signoff-77``)
     - SIGNOFF PASS, 28 checks (``release-42``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks (``signoff-78``)
     - SIGNOFF PASS, 28 checks (``release-43``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-79``)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-44``)
   * - ``dwe_top_revb``
     - SIGNOFF OPEN on ``ir`` alone, 28 checks passed (``signoff-80``)
     - SIGNOFF FAIL on ``ir`` alone, 29 checks passed (``release-45``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS, 27 checks (``signoff-81``)
     - SIGNOFF PASS, 28 checks (``release-46``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS, 27 checks (``signoff-82``)
     - SIGNOFF PASS, 28 checks (``release-47``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-83``)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-48``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS, 27 checks (``signoff-84``)
     - SIGNOFF PASS, 28 checks (``release-49``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-85``)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-50``)
   * - ``dwe_lane_wide``
     - SIGNOFF PASS, 27 checks (``signoff-86``)
     - SIGNOFF PASS, 28 checks (``release-51``)
   * - ``dwe_peak_wide``
     - SIGNOFF PASS, 27 checks (``signoff-87``)
     - SIGNOFF PASS, 28 checks (``release-52``)
   * - ``dwe_top_wide``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-88``)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-53``)

The sign-off runs count 27 checks where the working build's count 28: the
clone has no locked copy beside it, so ``lock`` reads N/A. CI runs ``signoff
lock`` on every change. The excerpts in ``runs/excerpts`` leave that line
out.

Every top stays OPEN on its two ``tool:`` IR rows. Sign-off 1.6d, run again
on each top in this build, reads what it read in release 1.6 (revision A
and B 4.80% and 6.84%, the grade 5.12% and 7.24%, M256 4.78% and 6.76%,
wide 5.59% and 6.39%, against 2%), from the same loading of each partition
at one row of its pins. ``make check-partition-ir`` stands in as before.

Project checks
--------------

Every project check passed on every top in ``make signoff`` (``make -k
checks``, ``make -k checks-revb``, and ``make checks`` with ``GRADE=1100``,
``m256`` and ``wide``): scan shift on every chain of every level, outline,
threshold mix, clocks at SS, layers, flat timing in both modes at SS and FF,
and the partition IR check. The long revision B run on the RTL passed
(``revbwrap``, BENCH PASS in 381.0 s). In the clone, ``make check-dwe_lane``
and ``make check-dwe_peak`` read a start utilization of 51.9% and 51.7%
(51% to 53%).

Hand-off
--------

``make handoff`` collected the same 196 files as release 1.6 and wrote
``handoff/manifest.txt``. Every level's written constraints time as their
source form to 0.000 ps (3 ps allowed) in both modes at SS, TT and FF. Against
release 1.6's manifest, every file has the same size, and every file but the
36 SPEF files has the same SHA-256. The SPEF files differ in their
``*DATE`` line alone, and their SHA-256 without it is release 1.6's. The
other columns that changed are the commit and the run of each level.

``make handoff-commit`` then renewed six committed files,
``handoff/dwe_lane_m256.*.sdc``. They had been committed before the
derivative's constraint sets came to list both record macros
(``fakeram_256x128`` and ``fakeram7_256x256``) for the SRAM derate, so they
lacked the two derate lines of ``fakeram_256x128``, which times no cell of
that lane. Sign-off's ``rebuilt`` check had passed the old copies in
``signoff-84`` and ``release-49``. The hand-off's own copies, which the manifest
lists, have had the two lines since release 1.6 (same SHA-256).

Revision B's long run on the netlists
-------------------------------------

``revbwrap`` ran on the routed netlists of revision B's top, its lanes and
its peak with ``make eco-wrap-netlist`` (``runs/revb_netlist_long.rst``).
The netlists were those of the working build, and they are byte for byte
this build's (``6_final.v`` of revision B's top ``1830ff1cbabc...``, lane
``3c7b7f412f9b...``, peak ``80d736fe11ac...``).

.. list-table::
   :header-rows: 1

   * - Simulator
     - Cycles
     - Time
     - Cycles/s
     - Result
   * - Verilator, flops from random values
     - 52,524,220
     - 2,515 s
     - 20,884
     - BENCH PASS, every checkpoint at the RTL run's cycle
   * - four-state, from X
     - 52,524,220
     - 6,992.6 s
     - 7,511
     - BENCH PASS, every checkpoint at the RTL run's cycle

CI
--

The CI steps now run in four groups side by side after a setup step that
writes revision B's and the derivative M256's sources once (``.ci/steps``).
Each row is ``.ci/run`` on a fresh clone of main, with an empty HOME and the
bare PATH ``/usr/local/bin:/usr/bin:/bin``, as CI runs it. The load is the
machine's one-minute load average at the start and the end.

.. list-table::
   :header-rows: 1

   * - Checkout
     - Commit
     - Load, start and end
     - Wall time
     - Groups ended (release, revision B, lane, proofs)
     - Result
   * - 1 (06:46 UTC, beside the release build's sign-off)
     - ``72ebb35``
     - 9.1, 12.7
     - 450 s
     - 377, 370, 359, 450 s
     - 30 passed, 0 failed
   * - 2 (06:55 UTC, beside the release build's sign-off)
     - ``72ebb35``
     - 9.2, 12.9
     - 485 s
     - 420, 406, 419, 485 s
     - 30 passed, 0 failed
   * - 3 (08:46 UTC, beside two ``--release`` runs)
     - ``0405aa6``
     - 7.0, 8.6
     - 333 s
     - 291, 279, 263, 333 s
     - 30 passed, 0 failed
   * - 4 (09:42 UTC, after the build)
     - ``2254550``
     - 1.9, 6.2
     - 299 s
     - 284, 267, 250, 298 s
     - 30 passed, 0 failed

The commits after ``72ebb35`` change no CI step. The first three ran beside
the release build; the fourth ran on the last commit of the release's
documents with the machine otherwise idle.

Before the change the steps ran one after another: release 1.6's landing
CI took 1,304 s, and a clean clone under load 37.7 minutes. The proofs
group bounds the time now (``make proofs`` 229 to 407 s, then the bumps
check 54 to 69 s): the two register-port proofs (``top6`` and
``top6_revb``) are single solver runs of 4 to 7 minutes each that can't be
split, and ``make proofs`` starts them first among its three solvers at a
time. The release group, bound by the top's function check (192 to 303 s),
ends next. A step that can't run still fails: a group whose shell ends early
counts every step it did not report as FAIL with "no result", and ``make
proofs`` counts a task that left no status as failed. Both were seen to
fail on broken inputs in a scratch clone (a step pointed at a missing
target, and a proof whose expected failure was taken out), which gave
``ci: 28 passed, 2 failed`` and a non-zero exit.

Scripts that repeated each other
--------------------------------

``duplicates`` on release 1.6 (``c3035bb``) listed 13 pairs of places in
``flow/`` that share six lines or more, six of them line for line. We
folded those six, the grid pair of the same shape, and the reroute of
touched nets that two ECO stages repeat over five lines, each into a
function or a proc:

.. list-table::
   :header-rows: 1

   * - Repeat
     - Folded into
   * - the macro scripts' header, count check and placing loop, the
       stacked lane's pairing among them (``flow/floorplan.py``)
     - ``macro_script`` and ``place_loop``, with ``lane_core``,
       ``lane_result``, ``aiding_table`` and ``top_result`` for the plans
   * - the LEF size reader of the floorplan check
     - imported from ``flow/floorplan.py``
   * - the wide top's pin script against release 1.3's, and the M256 and
       wide lanes' against the lane's
     - ``top_data_pins`` and ``lane_pins`` in ``flow/pin_helpers.tcl``
   * - scan port bits and the rule that keeps a synchronizer's first stage
       off a chain's end, in both stitches
     - ``flow/scan_helpers.tcl``
   * - the rails and M5 straps of the partition and top grids
     - ``core_rails`` in ``flow/pdn_rails.tcl``
   * - the reroute of touched nets in the top's latency stage and in
       revision B's metal-only change
     - ``route_touched_nets`` in ``flow/eco_route.tcl``
   * - the argument list and level sources of the clock and flat timing
       checks
     - ``add_arguments`` and ``open_levels`` in ``flow/checks/sessions.py``

Each new file is an input of the stages that read it, so a change to it
rebuilds them. Before the release build, the folds were checked in a copy
of the working build: ``flow/floorplan.py`` wrote every floorplan file of
the four build folders byte for byte, the placed DEFs and pin files of the
release, M256 and wide lanes and of the release and wide tops came out
byte for byte, and the release lane, peak and top, rebuilt from the
floorplan to GDS, and revision B made from that top, came out with release
1.6's DEF and GDS SHA-256. ``make check-clocks`` and ``make flat-timing``
passed on the working build after the change of their arguments, and both
still fail on a missing input or an unknown grade.

Seven pairs remain, each of the same shape with other names and values,
and none line for line:

.. list-table::
   :header-rows: 1

   * - Pair
     - Why it stays
   * - two groups of spare-gate joins in ``flow/dwe_top/eco_revb.tcl``
     - each line names its own gate and pin, so the ECO reads as a netlist
       edit
   * - the group and port readers in ``flow/checks/sessions.py``
     - two side files with their own columns
   * - the view readers in ``flow/dwe_top/clock_partitions.tcl`` and
       ``flow/dwe_top/latency_eco.tcl``
     - they read different tables of the partition view (the tree path at
       one slew against the insertion at the routed slew)
   * - the ends of ``flow/checks/cell_breakdown.py`` and
       ``flow/checks/scan_shift.py``
     - a FAIL line for each failure and the exit status, as every check
       ends
   * - the lane and peak settings in ``flow/*/config.mk``
     - settings of the same variables with each level's values
   * - the two top plans in ``flow/floorplan.py``
     - lanes in two rows against one row, with different strips
   * - the argument lists of ``flow/handoff/collect.py`` and
       ``flow/handoff/manifest.py``
     - different options of two commands

One copy of the working build was first made at another folder depth. Its
GDS merge read the technology file that the copied build had written for
the old folder, found no LEF for the fill and decap cells, and wrote a lane
GDS 52 bytes longer. With the copy's build folder moved to the usual depth
the GDS came out byte for byte. A build made in place writes its own
technology file and is not affected.

Not run or not checked
----------------------

* The four-state long run's first start ended with no result when the
  session that started it closed. Its second start passed.
* Verilator's long run ran with one seed of random flop values.
* The netlist runs carry no delays, so they say nothing about timing.
