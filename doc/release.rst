Release 1.7
===========

Release 1.7 of Namangan-DWE is commit ``c18646c``. It changes no layout:
every configuration of release 1.6 is rebuilt byte for byte, and the
release adds a short README, revision B's long run on its netlists, a CI
that runs its steps side by side, and flow scripts that no longer repeat
each other.

* Revision A is release 1.2 (``c369016``), rebuilt byte for byte.
* Revision B is the metal-only change of revision A's routed top, made with
  the top's spare cells: ``ID`` reads 0x44574532, and ``ERRORS`` bit 2
  (``wrapped``) is set when either ``COUNT`` field wraps
  (``doc/interface.rst``, "Revisions").
* The 1.1 GHz grade is a full-mask build of every level from revision B's
  sources at a core period of 909 ps (``doc/plan.rst``, "1.1 GHz grade").
* The derivative M256 puts each lane's two record banks on one
  ``fakeram7_256x256`` each and reuses release 1.3's peak
  (``doc/plan.rst``, "Derivative M256").
* The wide derivative is a full-mask build of revision B's function at
  1.0 GHz with release 1.3's 21 macros on a die twice as wide as tall
  (``doc/plan.rst``, "Wide derivative").

The release was built in a fresh clone with ``make signoff
SIGNOFF_FLAGS=--record``, which also writes each run's figures to
``runs/signoff.csv``, as ``signoff-77`` to ``signoff-88``. ``signoff run
signoff/NAME.toml --release`` then ran for each configuration as
``release-42`` to ``release-53``, and ``make handoff`` collected all of
them. Every floorplan, macro, pin, DEF and GDS file has release 1.6's
SHA-256 (``make layout-hashes``), and so every sign-off figure is release
1.6's. The build's record is ``runs/release_1.7.rst``.

What is new
-----------

* **README.** It gives what the design is, the routed top, revision B
  against its targets, the twelve configurations and what is signed off.
  The figures that left it are in "Revisions and variants" and in the
  documents of their steps.
* **Revision B's long run on the netlists.** ``make eco-wrap-netlist`` runs
  ``revbwrap`` (52,524,220 cycles, both ``COUNT`` fields through their
  wrap) on the routed top with its lanes' and peak's netlists. It passed in
  Verilator in 2,515 s and in the four-state simulator from X in 6,992.6 s,
  every checkpoint at the RTL run's cycle (``runs/revb_netlist_long.rst``).
* **CI.** The steps run in four groups side by side after a setup step
  (``.ci/steps``). Four clean checkouts took 299 to 485 s, three of them
  beside the release build, against 1,304 s for release 1.6's landing
  (``runs/release_1.7.rst``, "CI").
* **Flow scripts.** Every flow script that ``duplicates`` found repeating
  another line for line is folded into one function or proc
  (``runs/release_1.7.rst``, "Scripts that repeated each other").

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``, ``dwe_peak``
     - SIGNOFF PASS (``signoff-77``, ``-78``)
     - SIGNOFF PASS (``release-42``, ``-43``)
   * - ``dwe_top``, revision A
     - SIGNOFF OPEN on ``ir`` alone (``signoff-79``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item
       (``release-44``)
   * - ``dwe_top_revb``, revision B
     - SIGNOFF OPEN on ``ir`` alone (``signoff-80``)
     - SIGNOFF FAIL on ``ir`` alone (``release-45``)
   * - ``dwe_lane_1100``, ``dwe_peak_1100``
     - SIGNOFF PASS (``signoff-81``, ``-82``)
     - SIGNOFF PASS (``release-46``, ``-47``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-83``)
     - SIGNOFF FAIL on ``ir`` alone (``release-48``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS (``signoff-84``)
     - SIGNOFF PASS (``release-49``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-85``)
     - SIGNOFF FAIL on ``ir`` alone (``release-50``)
   * - ``dwe_lane_wide``, ``dwe_peak_wide``
     - SIGNOFF PASS (``signoff-86``, ``-87``)
     - SIGNOFF PASS (``release-51``, ``-52``)
   * - ``dwe_top_wide``
     - SIGNOFF OPEN on ``ir`` alone, ``levels`` passing on its own
       partitions' runs (``signoff-88``)
     - SIGNOFF FAIL on ``ir`` alone (``release-53``)

**No top is signed off**, and so neither is the chip, in any configuration:
only SIGNOFF PASS counts. Every top's sign-off stays OPEN on the IR-drop
check, which draws each partition's current at one place of its M5 pins.
It reads 4.80% (VDD) and 6.84% (VSS) at ``u_peak`` on both revisions, 5.12%
and 7.24% on the grade, 4.78% and 6.76% on the derivative M256 and 5.59% and
6.39% on the wide derivative, against 2%. A release allows no open item, so
the same two rows fail the tops' ``--release`` runs. The project's own
check spreads that current over the pins and reads at most 1.77% on every
top with a partition's own drop added (``make check-partition-ir``); it
stands in and does not sign off.

The wide derivative
-------------------

The die is 411.7 x 204.7 um (84,258 um2, 2.01 : 1) against release 1.3's
356.4 x 236.6 um (84,321 um2). Release 1.3's order at 2 : 1, two rows of two
lanes on a spine, gave lanes 95 um tall whose middle macros, back to back,
left 11 um of height for the wires between the record halves, and placement
read 3,399 tracks of global-route overflow there. The lanes therefore stand
in one row, each 78.2 x 192.2 um with half 0 of the record below half 1,
under an 8.1 um bus strip that carries both buses and the clock root. The
peak keeps release 1.3's plan at 38.9 x 200.3 um. The lane and the peak
route globally with no overflow at 8 and 4 threads, to the same database.

The lane signs off at +27.9 ps of setup at SS and +7.1 ps of hold at FF,
the peak at +43.0 ps and +5.6 ps, and the top at +20.0 ps and +4.3 ps.
Flat timing across both levels passes in both modes at SS and FF with
release 1.3's lane and peak budget sets, not rebudgeted (``doc/budgets.rst``,
"Wide derivative"). Two settings of the variant's top clock made that
possible: repeaters on the long partition branches, and the routed top's
registers aimed at the partitions' latest clock tree paths, since the tall
lane's early record macro clocks had pulled the old aim 68 ps low and the
first flat run failed ``eg_ready`` by 36.9 ps (``runs/wide_closure.rst``).
The latency stays 15 cycles with the stations of release 1.3: every bus hop
keeps at least 216 ps at SS, the egress 45.6 ps.

Power at TT with the workload is 147.11 mW, 2.1% below release 1.3's
150.28 mW. The chip holds 73,009 placed cells and 21 SRAMs, with 1,338 hold
buffers and 7.6% SLVT. Its hand-off sits beside the others under the names
of its configurations (``doc/handoff.rst``, "Wide derivative").

Also in this release, ``make check-partition-ir`` was run on the derivative
M256's top with each lane loaded with the replaced macros' Liberty share
(5.696 mW a lane, ``PARTITION_IR_EXTRA``): 1.18% (VDD) and 1.61% (VSS)
spread over the pins, 1.49% and 1.52% with a partition's own drop added,
against 3% (``doc/checks.rst``).

Closed
------

* Release 1.6 rebuilds exactly from the same checkout: every floorplan,
  macro, pin, DEF and GDS file of the twelve configurations has release
  1.6's SHA-256, and the sign-off figures are release 1.6's.
* Revision B's long run passed on its routed netlists (Verilator, all
  52,524,220 cycles, ``runs/revb_netlist_long.rst``).
* CI took 299 to 485 s on four clean checkouts, against its aim of 20 minutes.
* No flow script repeats another line for line (``duplicates``).
* The wide derivative's lane and peak sign off, and its top is OPEN on the
  two IR rows alone, with ``levels`` passing (release 1.6).

Open
----

Each row of ``signoff/pending`` stays open with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - ``dwe_top:ir:drop/VDD`` and ``drop/VSS``, and the same rows of
       ``dwe_top_revb``, ``dwe_top_1100``, ``dwe_top_m256`` and
       ``dwe_top_wide``
     - 4.80% and 6.84% at ``u_peak`` on both revisions, 5.12% and 7.24% on
       the grade, 4.78% and 6.76% on the derivative M256, 5.59% and 6.39%
       on the wide derivative, against 2%
     - ``tool:`` sign-off draws each partition's current at one place of
       its M5 pins. Spread over the pins, the top's drop is at most 1.64%
       on every top, and 1.77% at worst with a partition's own drop added,
       against the 3% rail budget (``make check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 105.7 to 111.9 ps (grade 101.6 to 109.9 ps, derivative
       M256 136.6 to 141.2 ps, wide derivative 109.2 to 116.3 ps), the
       peak's 139.3 ps (grade 134.7 ps, M256 131.9 ps, wide 142.3 ps),
       against the assumed 185 ps (M256 240 ps) and 225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

The chip holds 72,000 to 76,000 placed cells in every configuration,
against the plan's estimate of about 116,000, with the lane at ``STATES`` =
8, the largest legal value. The mutant survivors stay listed with their
arguments (``tb/README.rst``). The long revision B run passed on revision B's
netlists (``make eco-wrap-netlist``), and the short one runs in sign-off's
netlist check in every configuration. The SRAMs are timed by typical-only
views derated by 10%, so every slack through them is an estimate. Release
1.6's record is ``runs/release_1.6.rst``.

A ``tool:`` row stays open in ``signoff/pending`` until sign-off itself
passes it. The project's own IR check only stands in for it.

Known weaknesses
----------------

Each weakness that a release from 1.3 on has listed stays here, with the
state it reached. The runs are those that showed it; release 1.7's build
(``signoff-77`` to ``-88``) reads every figure of release 1.6 again.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Releases
     - Runs
     - State
   * - Top IR drop as sign-off reads it, revisions A and B
     - 1.3 to 1.7
     - ``signoff-47``, ``-48`` (1.3), ``signoff-67``, ``-68`` (1.6)
     - open, ``tool:`` rows
   * - Top IR drop as sign-off reads it, 1.1 GHz grade
     - 1.4 to 1.7
     - ``signoff-55`` (1.4), ``signoff-71`` (1.6)
     - open, ``tool:`` rows
   * - Top IR drop as sign-off reads it, derivative M256
     - 1.5 to 1.7
     - ``signoff-64`` (1.5), ``signoff-73`` (1.6)
     - open, ``tool:`` rows
   * - Top IR drop as sign-off reads it, wide derivative
     - 1.6, 1.7
     - ``signoff-76``
     - open, ``tool:`` rows
   * - Partition clock pins at FF (``check-clocks:FF``)
     - 1.3 to 1.7
     - ``make checks`` on ``signoff-47`` (1.3) to ``signoff-76`` (1.6)
     - open
   * - Chip below the plan's estimate of about 116,000 placed cells
     - 1.3 to 1.7
     - ``make cell-breakdown`` in each release build
     - estimate not reached
   * - Long revision B run not simulated on a netlist
     - 1.3 to 1.6
     - short run in ``gatesim``, ``signoff-48`` (1.3) to ``signoff-76`` (1.6)
     - run in 1.7 in Verilator, passed (``runs/revb_netlist_long.rst``)
   * - Long revision B run not run on the derivatives' RTL
     - 1.5 to 1.7
     - ``signoff-63``, ``-64`` (1.5), ``signoff-74`` to ``-76`` (1.6)
     - not run
   * - Mutant survivors listed with their arguments, not killed
     - 1.3 to 1.7
     - ``mutants`` of every sign-off run
     - listed in "Testbenches"
   * - Proofs behind revision A's survivors not run again on revision B's
       register file
     - 1.3, 1.4
     - ``signoff-48`` (1.3), ``signoff-52`` (1.4)
     - not listed again from 1.5
   * - Layout tool's timing session can't run at FF alone
     - 1.3
     - ``signoff-45`` to ``-48``
     - hold figures are sign-off's
   * - Release 1.3's lane lost the SLVT cells of its adder cone
     - 1.3 to 1.7
     - ``signoff-42`` against ``signoff-39``
     - fix waits for a full-mask release
   * - SRAMs timed by typical-only views, derated by 10%
     - 1.3 to 1.7
     - every sign-off run
     - slacks through them are estimates
   * - ``lock`` not applicable in a release clone
     - 1.3 to 1.7
     - ``signoff-45`` to ``-48`` (1.3), ``signoff-65`` to ``-76`` (1.6)
     - CI runs ``signoff lock``
   * - Cause of the derivative M256 lane's fewer hold buffers not traced
     - 1.5
     - ``signoff-63``
     - not traced
   * - Partition IR check with the M256 lanes' replaced macro share
     - 1.5, 1.6
     - working build, whose layouts are the release's (1.6)
     - ran in 1.6, on the working build only
   * - Scan budget of the 1.1 GHz grade's partitions is 909/2 in integer
       arithmetic, 454 ps against sign-off's 454.5 ps
     - 1.4 to 1.7
     - ``signoff-53``, ``-54`` (1.4), ``signoff-69``, ``-70`` (1.6)
     - open, sign-off's ``sdc`` check passes it
   * - The GDS merge wrote a date into its header, so a partition streamed
       again no longer matched its sign-off run
     - 1.4
     - working build of 1.4
     - fixed in 1.5, every GDS streams with zeroed dates
   * - Sign-off counts the M256 lane's 256x256 macros with a 256x128's
       Liberty energy, so the derivative's power reads low
     - 1.5 to 1.7
     - ``signoff-63``, ``-64`` (1.5), ``signoff-72``, ``-73`` (1.6)
     - reported both ways
   * - Synthesis builds the M256 lane's adder cone differently with the
       240 ps pin latency, 40 ps of setup lost (+45.0 ps left)
     - 1.5 to 1.7
     - ``signoff-63`` (1.5), ``signoff-72`` (1.6)
     - open
   * - The wide lane's setup is +27.9 ps against release 1.3's +52.8 ps, on
       the same adder cone, with read nets 48 um apart (review row W3)
     - 1.6, 1.7
     - ``signoff-74``
     - open
   * - The checks hold the wide derivative's outline to 1.95 to 2.05 : 1,
       tighter than its 1.9 to 2.1
     - 1.6, 1.7
     - ``make checks GRADE=wide`` on ``signoff-76``
     - open, tighter than asked
   * - Flow scripts that repeat each other (the stacked lane's macro pairing,
       the wide top's pin script)
     - 1.6
     - ``duplicates`` on ``c3035bb``
     - folded in 1.7 (``runs/release_1.7.rst``)

The tops' IR rows fail at one place of each partition's pins, where
sign-off draws the partition's whole current. The partition clock pins
meet their one assumed latency at SS only, since every buffer's delay
scales with the corner. The lane at ``STATES`` = 8, the largest legal
value, synthesizes to about half of the plan's 21,000 cells. The long
revision B run takes 52 million cycles. Sign-off's netlist check runs the
short one, and ``make eco-wrap-netlist`` runs the long one on revision B's
netlists outside it. In release 1.3 sign-off drew no mutant in revision B's new logic,
and seven hand-made ones were all caught by the long run. The lane's
adder cone lost its SLVT cells in the repair after the clock tree
("Lane setup between releases 1.1 and 1.2"), and putting them back would
change base layers. The grade's lane keeps them, since its repair there may
only size cells up ("1.1 GHz grade: first build and closure"). In release
1.5 the derivative's lane fell from 525 to 63 hold buffers, nearly all
between registers, with its registers within 11 ps of each other at SS.
The build records of releases 1.3 to 1.7 ("Release 1.3 build" to "Release
1.7 build") give the run of every item.
