Release 1.8
===========

Release 1.8 of Namangan-DWE is commit ``a113e84``. Revision B's output rule now
ends its hold at the edge that takes the pending summary at the east port,
so a tile's first final-pass beat taken at that edge reaches the east port
15 cycles later, not 18. The interface document is corrected where it gave a
host a wrong or missing rule.

* Revision A is release 1.2 (``c369016``), rebuilt byte for byte. It keeps
  release 1.2's output rule, whose hold ends three edges after the take
  (``doc/interface.rst``, "Output rule").
* Revision B is the metal-only change of revision A's routed top, made with
  the top's spare cells: ``ID`` reads 0x44574532, ``ERRORS`` bit 2
  (``wrapped``) is set when either ``COUNT`` field wraps, and the output
  rule's hold ends at the summary's take (``eco/revb/plan.rst``).
* The 1.1 GHz grade is a full-mask build of every level from revision B's
  sources at a core period of 909 ps (``doc/plan.rst``, "1.1 GHz grade").
* The derivative M256 puts each lane's two record banks on one
  ``fakeram7_256x256`` each and reuses release 1.3's peak
  (``doc/plan.rst``, "Derivative M256").
* The wide derivative is a full-mask build of revision B's function at
  1.0 GHz with release 1.3's 21 macros on a die twice as wide as tall
  (``doc/plan.rst``, "Wide derivative").

The release was built in a fresh clone of ``1b92044``, whose layouts
``a113e84`` leaves as they are, with ``make signoff SIGNOFF_FLAGS=--record``
as ``signoff-89`` to ``signoff-100``, and
``signoff run signoff/NAME.toml --release`` ran for each configuration as
``release-54`` to ``release-65``. ``make handoff`` collected them. The
build's record is ``runs/release_1.8.rst`` and the change's is
``runs/output_rule.rst``.

What is new
-----------

* **Output rule.** Revision B's RTL patch decodes the summary's take at the
  top's port pins (``eg_valid & eg_last & eg_ready``) and clears
  ``output_pending`` with it, where release 1.2 waited for the peak's
  registered ``sts_done`` and one more register. Revision B's metal-only
  change moves one AO32 input to that decode, built in the spare group beside
  the east port, and reroutes 46 nets. The grade's, M256's and the wide
  derivative's tops were laid out again from the same sources; their lanes
  and peaks are unchanged.
* **Testbench.** Revision B's run ``revb`` ends with four phases that place a
  one-symbol tile's first beat at, and around, the edge that takes the
  previous tile's summary (``eco/revb/tests.rst``). It fails on the unmended
  design with latency 18 and passes on the mend. Revision B's locked
  testbench patch is unchanged: the phases come in a patch of their own.
* **Interface corrections.** A ``COUNT`` host procedure that keeps exact
  totals, the request that a register-port reset abandons, ``ig_ready``'s
  one-cycle fall after a mismatch and the buffer's two beats, when
  ``STATUS.dropping`` clears, when a failed tile's summary comes, the reset
  edges of ``ig_ready`` and ``eg_valid``, and the register port's access
  times (``doc/interface.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``, ``dwe_peak``
     - SIGNOFF PASS (``signoff-89``, ``-90``)
     - SIGNOFF PASS (``release-54``, ``-55``)
   * - ``dwe_top``, revision A
     - SIGNOFF OPEN on ``ir`` alone (``signoff-91``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item
       (``release-56``)
   * - ``dwe_top_revb``, revision B
     - SIGNOFF OPEN on ``ir`` alone (``signoff-92``)
     - SIGNOFF FAIL on ``ir`` alone (``release-57``)
   * - ``dwe_lane_1100``, ``dwe_peak_1100``
     - SIGNOFF PASS (``signoff-93``, ``-94``)
     - SIGNOFF PASS (``release-58``, ``-59``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-95``)
     - SIGNOFF FAIL on ``ir`` alone (``release-60``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS (``signoff-96``)
     - SIGNOFF PASS (``release-61``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-97``)
     - SIGNOFF FAIL on ``ir`` alone (``release-62``)
   * - ``dwe_lane_wide``, ``dwe_peak_wide``
     - SIGNOFF PASS (``signoff-98``, ``-99``)
     - SIGNOFF PASS (``release-63``, ``-64``)
   * - ``dwe_top_wide``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-100``)
     - SIGNOFF FAIL on ``ir`` alone (``release-65``)

**No top is signed off**, and so neither is the chip, in any configuration:
only SIGNOFF PASS counts. Every top's sign-off stays OPEN on the IR-drop
check, which draws each partition's current at one place of its M5 pins.
It reads 4.80% (VDD) and 6.84% (VSS) at ``u_peak`` on both revisions, 5.12%
and 7.24% on the grade, 4.78% and 6.76% on the derivative M256 and 5.59% and
6.39% on the wide derivative, against 2%. A release allows no open item, so
the same two rows fail the tops' ``--release`` runs. The project's own
check spreads that current over the pins (``make check-partition-ir``); it
stands in and does not sign off.

Tops laid out again
-------------------

Revision B's top and the three full-mask tops of its function carry the
change. Revision B's cells, power and hold are revision A's, since the change
only rewires spare cells. The other three were placed and routed again from
a netlist with a few more gates, and their figures move as a new layout's do
(``runs/output_rule.rst``):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS, 1.7 and 1.8
     - Hold at FF, 1.7 and 1.8
     - Power at TT, 1.7 and 1.8
   * - ``dwe_top_revb``
     - +72.2, +32.8 ps
     - +5.4, +5.4 ps
     - 150.28, 150.28 mW
   * - ``dwe_top_1100``
     - +73.5, +90.1 ps
     - +6.0, +4.5 ps
     - 161.00, 161.12 mW
   * - ``dwe_top_m256``
     - +64.6, +66.0 ps
     - +4.1, +4.3 ps
     - 124.81, 124.95 mW
   * - ``dwe_top_wide``
     - +20.0, +33.0 ps
     - +4.3, +5.5 ps
     - 147.11, 147.13 mW

Every lane and peak, and revision A's top, sign off with release 1.7's
figures.

Closed
------

* Revision B's first final-pass beat taken at the edge of the previous
  summary's take reaches the east port in 15 cycles, and in the grade, M256
  and the wide derivative too (their sign-off benches run ``revb``).
* The interface states every rule that the corrections asked for.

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
       its M5 pins. Spread over the pins, the top's drop stays within the
       3% rail budget with a partition's own drop added (``make
       check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 105.7 to 111.9 ps on revisions A and B (grade 103.6 to
       110.6 ps, derivative M256 138.7 to 141.8 ps, wide derivative 108.1 to
       115.1 ps), the peak's 139.3 ps (grade 134.7 ps, M256 133.3 ps, wide
       140.0 ps), against the assumed 185 ps (M256 240 ps) and 225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

A first final-pass beat that the ingress buffer takes three or more edges
before the previous summary's take is held by the output rule and reaches
the east port 18 or more cycles after its take (``make eco-outputheld``
fails, a listed miss). At the start of a one-symbol tile queued while no
tile ran, the beat taken at the first edge with ``ig_ready`` high behind a
beat held while no tile ran reaches the east port 18 cycles after its take
(interface, "Output rule"), also a listed miss. The chip holds 72,000 to
76,000 placed cells in every configuration, against the plan's estimate of
about 116,000, with the lane at ``STATES`` = 8, the largest legal value.
The mutant survivors stay listed with their arguments (``tb/README.rst``).
The SRAMs are timed by typical-only views derated by 10%, so every slack
through them is an estimate.

A ``tool:`` row stays open in ``signoff/pending`` until sign-off itself
passes it. The project's own IR check only stands in for it.

Known weaknesses
----------------

Each weakness that a release from 1.3 on has listed stays here, with the
state it reached. The runs are those that showed it. Release 1.8's build
(``signoff-89`` to ``-100``) lays out again only the tops of revision B's
function, and reads release 1.7's figures on every other level.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Releases
     - Runs
     - State
   * - Top IR drop as sign-off reads it, revisions A and B
     - 1.3 to 1.8
     - ``signoff-47``, ``-48`` (1.3), ``signoff-67``, ``-68`` (1.6),
       ``signoff-103``, ``-104`` (after 1.8)
     - open, ``tool:`` rows; the same when tried again after 1.8
   * - Top IR drop as sign-off reads it, 1.1 GHz grade
     - 1.4 to 1.8
     - ``signoff-55`` (1.4), ``signoff-71`` (1.6), ``signoff-107``
       (after 1.8)
     - open, ``tool:`` rows; the same when tried again after 1.8
   * - Top IR drop as sign-off reads it, derivative M256
     - 1.5 to 1.8
     - ``signoff-64`` (1.5), ``signoff-73`` (1.6), ``signoff-109``
       (after 1.8)
     - open, ``tool:`` rows; the same when tried again after 1.8
   * - Top IR drop as sign-off reads it, wide derivative
     - 1.6 to 1.8
     - ``signoff-76``, ``signoff-112`` (after 1.8)
     - open, ``tool:`` rows; the same when tried again after 1.8
   * - Partition clock pins at FF (``check-clocks:FF``)
     - 1.3 to 1.8
     - ``make checks`` on ``signoff-47`` (1.3) to ``signoff-76`` (1.6)
     - open
   * - Chip below the plan's estimate of about 116,000 placed cells
     - 1.3 to 1.8
     - ``make cell-breakdown`` in each release build
     - estimate not reached
   * - Long revision B run not simulated on a netlist
     - 1.3 to 1.6
     - short run in ``gatesim``, ``signoff-48`` (1.3) to ``signoff-76`` (1.6)
     - run in 1.7 in Verilator, passed (``runs/revb_netlist_long.rst``)
   * - Long revision B run not run on the derivatives' RTL
     - 1.5 to 1.8
     - ``signoff-63``, ``-64`` (1.5), ``signoff-74`` to ``-76`` (1.6)
     - not run
   * - Mutant survivors listed with their arguments, not killed
     - 1.3 to 1.8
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
     - 1.3 to 1.8
     - ``signoff-42`` against ``signoff-39``
     - fix waits for a full-mask release
   * - SRAMs timed by typical-only views, derated by 10%
     - 1.3 to 1.8
     - every sign-off run
     - slacks through them are estimates
   * - ``lock`` not applicable in a release clone
     - 1.3 to 1.8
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
     - 1.4 to 1.8
     - ``signoff-53``, ``-54`` (1.4), ``signoff-69``, ``-70`` (1.6)
     - open, sign-off's ``sdc`` check passes it
   * - The GDS merge wrote a date into its header, so a partition streamed
       again no longer matched its sign-off run
     - 1.4
     - working build of 1.4
     - fixed in 1.5, every GDS streams with zeroed dates
   * - Sign-off counts the M256 lane's 256x256 macros with a 256x128's
       Liberty energy, so the derivative's power reads low
     - 1.5 to 1.8
     - ``signoff-63``, ``-64`` (1.5), ``signoff-72``, ``-73`` (1.6)
     - reported both ways
   * - Synthesis builds the M256 lane's adder cone differently with the
       240 ps pin latency, 40 ps of setup lost (+45.0 ps left)
     - 1.5 to 1.8
     - ``signoff-63`` (1.5), ``signoff-72`` (1.6)
     - open
   * - The wide lane's setup is +27.9 ps against release 1.3's +52.8 ps, on
       the same adder cone, with read nets 48 um apart (review row W3)
     - 1.6 to 1.8
     - ``signoff-74``
     - open
   * - The checks hold the wide derivative's outline to 1.95 to 2.05 : 1,
       tighter than its 1.9 to 2.1
     - 1.6 to 1.8
     - ``make checks GRADE=wide`` on ``signoff-76``
     - open, tighter than asked
   * - Revision B's output rule held a first final-pass beat three edges
       past the summary's take, 18 cycles from the west port to the east
     - 1.3 to 1.7
     - ``revb`` phase 1 on the unmended patch
     - fixed in 1.8 in revision B, the grade, M256 and the wide derivative;
       revision A keeps it
   * - A first final-pass beat taken three or more edges before the
       previous summary's take is held and exceeds 17 cycles (18 at three)
     - 1.8
     - ``make eco-outputheld``
     - open, listed miss
   * - No run places a held close marker against a summary's take
     - 1.8
     - ``revb``'s ``ERRORS.mismatch`` sweep sees it only as a moved boundary
     - open: after release 1.8, short probe simulations outside the
       repository placed one for the interface's figure (the failed summary
       17 cycles after that take in revision B, 20 in revision A); no test
       of the project does
   * - Revision B's tap on the ``eg_ready`` port net loads the port, and its
       path into the peak fell from +72.3 ps to +32.8 ps of setup,
       against the +30 ps that revision B keeps (flat timing reads the
       peak's ``eg_*`` ports at +22.4 ps)
     - 1.8
     - ``signoff-91``, ``signoff-92``
     - met, with 2.8 ps to spare
   * - The hand-off session writes the derivative M256 lane's constraint
       forms with two derate lines for ``fakeram_256x128``, which its flow
       leaves out, so ``make handoff-commit`` breaks the lane's ``rebuilt``
       check
     - 1.7, 1.8
     - ``signoff-96`` (first run) in the release 1.8 build
     - open: the committed copies are the flow's, the manifest's have the
       lines
   * - Flow scripts that repeat each other (the stacked lane's macro pairing,
       the wide top's pin script)
     - 1.6
     - ``duplicates`` on ``c3035bb``
     - folded in 1.7 (``runs/release_1.7.rst``)
   * - At the start of a one-symbol tile queued while no tile ran, behind a
       beat held while no tile ran, the beat taken at the first edge with
       ``ig_ready`` high for the tile reaches the east port 18 cycles after
       its take, one more than the limit (17 one edge later, 16 two edges
       later), on revisions A and B and the derivative M256; the grade and
       the wide derivative are built from revision B's sources
     - 1.2 to 1.8
     - short probe simulations after release 1.8 with a bench outside the
       repository (``runs/idle_start_probe.rst``); no test of the project
       places such a tile
     - open, listed miss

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
The build records of releases 1.3 to 1.8 ("Release 1.3 build" to "Release
1.8 build") give the run of every item.
