Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. The table keeps each fault that was shown with a failing case, the
fix that the plan now carries, and the test or run that covers it. Rows R1 to
R9 come from the first review, rows S1 to S6 from a second one. Bench runs
are named by their plusargs (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a fixed ping-pong by symbol parity, the last writes of symbol
       ``n`` and the first reads of symbol ``n+1`` need the same single-port
       bank for about five cycles while the other bank is idle. Stalling gives
       3.92 updates per cycle, below 4.0.
     - high
     - One bank tag flop per record address. A read goes to the tagged bank,
       the write of the same cycle to the other one, and the tag follows the
       write.
     - Lane assertions ``a_one_access`` and ``a_read_before_write`` in
       every run (``workload``, ``fullscale``, ``backpressure`` and
       ``mixed`` with bubbles) and in the lane bench; ``workload``
       ``update_rate`` of 4.000.
   * - R2
     - The latency table missed the macro's own clock edge: a read issued at
       edge E is captured at E+1 and registered at E+2, so 14 stages are
       really 15.
     - low
     - Table corrected to 15 stages, 2 in reserve.
     - ``workload`` ``latency_cycles`` of 15 (at most 17).
   * - R3
     - One ``eg_ready`` drop at map beat 0 of a final pass blocked the egress
       for a whole pass, since readback needs cycles without map writes.
     - low
     - An 8-beat egress buffer absorbs short stalls; readback only on
       overflow.
     - ``backpressure``: short and long drops in every output phase.
   * - R4
     - A synchronous reset does not reach a flop behind a closed clock gate,
       so ``eg_valid`` could stay high through a reset with ``eg_ready`` low.
     - medium
     - ``dwe_clock_gate`` ORs the registered reset into its enable; the
       minimum reset length counts the gate's latch.
     - ``resets``: core reset with ``eg_ready`` held low across it and with
       the readback stalled.
   * - R5
     - A core reset 3 ns after the core had loaded the read data and raised
       acknowledge cleared both, so the host took zero or changing data, or
       the access ran twice.
     - medium
     - The core's acknowledge and read-data holding registers clear only once
       the request has fallen; no access starts while either domain is in
       reset.
     - ``resetwindow``: a core reset in each of 96 core cycles of a read and
       of a write, then a register-port reset likewise; ``resets`` for the
       access in the first cycle after each reset.
   * - R6
     - Framing on the ingress's own count, one lost beat shifted every later
       tile by one beat; a mismatch could also show in the previous tile's
       summary.
     - medium
     - The tag {tile, symbol, beat} is checked on every beat; a failed tile
       closes with its own summary and status is held per tile.
     - ``tagerrors``: dropped and repeated beats, wrong tile, too few and
       too many symbols.
   * - R7
     - The platform SRAM models OR a write into the old word, so a record
       written at symbols 0 and 2 read back as their OR.
     - medium
     - The project's own macro models replace the word; every macro output
       is registered in the cycle after its read.
     - ``aiding`` (rewrite that clears bits), ``corners`` and ``fullscale``
       (records that change sign), on RTL and in sign-off's gate-level runs
       of both netlists.
   * - R8
     - Empty list entries reset to metric 0 and cell 0 made an all-zero tile
       list cell 0 32 times; the stale-threshold filter is unsafe across a
       tile boundary.
     - low
     - A valid bit is the top sort key; the threshold pipeline is cleared
       with the list.
     - ``corners``: all-zero tile, equal metrics, a weak tile after a strong
       one.
   * - R9
     - The lane's 2,100 scan flops and hold buffers made a 136 x 114 um lane
       start at 54% instead of 52%.
     - low
     - Sizes are set from the trial synthesis counts.
     - ``flow/check_floorplan.py`` on every placed level (CI on the lane).
   * - S1
     - After a mismatch with no tile queued, the next tile's first beat was
       dropped before the host queued it, and the tile then hung. It was also
       lost when the previous tile's last beat was the missing one.
     - medium
     - With no next tile queued, beats are held (``ig_ready`` falls) instead
       of dropped, and the mismatching beat is the first one compared with
       the next tile's first tag.
     - ``tagrecover``, both orders.
   * - S2
     - With ``eg_ready`` low from the first map beat and a 50-cycle ingress
       gap after beat 29, readback found cycles without a map write and read
       addresses not yet written, sending the previous tile's map.
     - medium
     - Readback reads only addresses below this pass's write count.
     - ``backpressure``: stall from the first map beat with a 50-cycle
       ingress pause after beat 29.
   * - S3
     - A core reset cleared the request synchronizer, so the core saw the
       request fall while it was high: a finished read returned cleared data,
       or an unfinished access ran twice.
     - medium
     - The request synchronizer is not on the core reset; its delay counts
       in the minimum reset length.
     - ``resetwindow``.
   * - S4
     - A mismatch at beat 100 of the final symbol came after about 85 map
       beats had been sent, so a summary-only close was impossible, and
       results in flight had no defined owner.
     - medium
     - A close marker follows the last good beat down the pipeline; the
       output is the map beats before the error, then the failed summary, no
       list.
     - ``tagerrors``: wrong symbol field at beat 100 of the final symbol.
   * - S5
     - Block scaling by a plain right shift biases every value by about half
       an LSB, which builds up coherently over 256 symbols (+8/-8 with shift 4
       summed to a metric of 192 instead of 0).
     - medium
     - Round to nearest, halves away from zero, before the symmetric
       saturation, in the RTL and the reference model.
     - Model unit tests and ``corners`` (+8/-8 over known symbols at shift
       4 gives metric 0).
   * - S6
     - The top's IR-drop run had no stated load for the partitions, so the
       M8-M9 mesh could pass while the real total drop exceeded 3%.
     - medium
     - At the top, each hardened partition counts with the power of its own
       workload run, and a top run in which a partition carries no load
       fails.
     - Top sign-off ``power`` and ``ir``, and
       ``make check-partition-power``, which fails when a partition carries
       no power of its own.

Findings on the first full pass
-------------------------------

The first clean rebuild (``signoff-30`` to ``signoff-32``) was reviewed from
its layout pictures, run records, constraints and pending list. Each finding
below names the run that shows it closed, or what is still open. The release
build is the fresh clone of ``ab1293d`` signed off as ``signoff-36`` (lane),
``signoff-37`` (peak) and ``signoff-38`` (top).

F1. The peak routed only at its edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The map column filled the east side of the peak strip over 170 um, so the
list, the sorter and the egress buffer shared a 22.7 um strip, and a clean
build failed global routing unless the map pairs were moved 20 um in from
the core's ends. Chains stitched before the clock tree cost 1,736 hold
buffers at scan inputs. The map macros now stand in two facing columns at
the south end, the list takes the full width above them, the chains are
stitched again along the tree's leaves, and the spare cells keep out of the
list's densest rows (``runs/peak_floorplan.rst``). Global routing ends with
no overflow on the derated capacity at 8 threads and at 4 (``peakfp2-07``
and ``peakfp2-08``, the same placement), placed setup at SS is +51.5 ps,
and the release build routed the peak first time with the same layout
(``signoff-37``). The tightest area still asks 109% of what detailed
routing fills, on 3.2% of the die.

F2. The peak's ``eg_ready`` miss
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``eg_ready`` drove the egress port register's clock gate, whose enable
setup added to the 570 ps port budget. The port register now loads through
its own select (commit ``61e5b98``, ``doc/plan.rst``, "RTL freeze"), and the
peak's budget is unchanged. ``signoff-37`` has no setup miss, and the top
bench and the peak's mutants pass.

F3. The top's clock missed the partitions' assumed latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree hook padded the partition clock pins on placement estimates, and
the extracted layout reached the lanes 15 to 41 ps early. A scripted stage
on the routed top (``flow/dwe_top/latency_eco.tcl``,
``runs/top_clock_latency.rst``) now extracts the routes, pads each pin and
the top's register tree to their targets and routes the change. On the
release build ``make check-clocks`` passes at SS. At FF the pins are 75 to
90 ps earlier than the single latency that the constraints assume, because
every buffer's delay scales with the corner. This stays open in
``signoff/pending``. Port budgets count from the mean clock arrival at each
corner, and flat timing passes at FF.

F4. The top's IR drop
^^^^^^^^^^^^^^^^^^^^^

Sign-off draws each partition's current from one row of its M5 pins and
reads the top above its 2%, which stays a ``tool:`` row. The project's
stand-in, ``make check-partition-ir``, spreads each partition's current over
its pins and now also adds the partition's own drop from its sign-off run
against the 3% rail budget. Both figures are in the release record
(``runs/release_1.0.rst``).

F5. Spare cells
^^^^^^^^^^^^^^^

Each level now carries about 1% spare cells for a metal-only change:
groups of two inverters, a NAND2, a NOR2, an AO22 select and a scan flop on
a tie-low cell, placed after global placement (``flow/spares.tcl``,
``runs/spares.rst``). They are counted apart in every size figure
(``make cell-breakdown``).

A request seen during a register-port reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A reading of the register front end suggested that a request raised while
``rst_reg_n`` was low, with the front end idle, was not marked as abandoned.
A check added to ``resetwindow`` from the interface's text confirmed it: the
write was performed and acknowledged while ``reg_req`` was still high. The
front end now abandons a request that is high at a rising edge of
``clk_reg`` while ``rst_reg_n`` is low (commit ``d626507``), and the check
passes in both simulators (``tb/README.rst``). One that is first high at the
first rising edge after ``rst_reg_n`` rises is still performed.

Findings on the release 1.0 build
---------------------------------

The release 1.0 build (``signoff-36`` to ``signoff-38``, ``runs/release_1.0.rst``)
left two of the project's own checks failing. Both were traced to their
cause and closed in the release 1.1 build (``signoff-39`` to ``signoff-41``,
``runs/release_1.1.rst``).

G1. Flat hold at the top's input ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Flat timing failed hold at ``scan_in[23]`` (-5.5 ps at FF, -6.8 ps at SS)
and at two ``ig_data`` bits (-1.0 ps at FF), though the top's own sign-off
passed them. Read on the whole chip, the top's constraints count these
budgets from the mean clock arrival over every register, and the
partitions' registers pull that mean 24 ps (SS) and 19 ps (FF) earlier than
the mean over the top's own registers. The budget stays
as the specification gives it. The top's layout flow now repairs the hold
of the ``clk`` inputs that its registers capture against a budget 30 ps
early (``SDC_INPUT_HOLD_MARGIN``, ``doc/budgets.rst``), which cost 744 hold
buffers. ``make flat-timing`` on the release 1.1 layouts passes in both
modes at both corners, with +5.6 ps of hold at FF over the whole design, at
a ``clk_reg`` input whose budget reads the same flat.

G2. The top's written constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hand-off wrote one constraint file a mode, with one reference pin for
the three corners, and the top's timed 4.05 ps off its source form at SS,
above the 3 ps tolerance: no register of the top lies near the mean arrival
at SS, TT and FF at once. The written form is now one file a mode and
corner, each with the pin that sign-off resolves at that corner
(``doc/handoff.rst``). On the release 1.1 layouts ``make handoff`` found
every level's written form to time as its source form to 0.000 ps, in both
modes at SS, TT and FF.

Findings on the release 1.1 build
---------------------------------

The release 1.1 build (``signoff-39`` to ``signoff-41``) met every check,
but placed 18,114 hold buffers, a fifth of its cells. Reading them by the
path each one repairs (``make hold-classes``, ``runs/hold_recovery.rst``)
gave two findings, both handled in release 1.2.

H1. Hold repair padded far beyond its margin
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The median path through a hold buffer kept 21 to 97 ps of hold slack
against margins of 5 and 8 ps. The router's hold repair padded ends that
already met the margin, used buffers alone since the platform's cell list
bars the hold cells, and at the top kept padding while one end stayed
behind. Hold is now repaired on its own after setup, with the hold cells,
only at ends that miss the margin, and the buffers beyond the margin come
out again. Lane scan chains follow the tree's leaves and the lane's record
banks are clocked ahead of the registers that write them. The chip holds
3,351 hold buffers in release 1.2.

H2. The top's latency ECO came after its last hold repair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's partition clock pins and register tree are set on extracted
wires after routing. In release 1.1 the padding of H1 left enough hold
slack for that move to go unseen. With the padding gone, a trial build
failed sign-off's hold at ``eg_ready`` into the peak by 18.1 ps, and flat
timing at the peak's ``eg_*`` group by 6.1 ps. The top now repairs hold on
extracted wires at both corners after the ECO
(``flow/dwe_top/routed_hold.tcl``); the trial build's top then read +5.2 ps
of hold at sign-off, and flat timing passed.

Revision B
^^^^^^^^^^

The plan of revision B (``eco/revb/plan.rst``), its RTL patch and the
register section of the interface document were reviewed against the
requirements by working cases through them at resets and limits. The RTL
and the gate logic of the plan were compared over all 64 addresses and 17
control and state bits, with no difference. Rows B1 to B7 keep what was
found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Revision B's bench read revision A's cases, so the first ``ID`` read
       in ``registers`` failed, and no run reached a wrap, so a mutant of
       the new logic would survive.
     - high
     - The reference model is patched too (``eco/revb/model.patch``) and
       the cases are made again from it in the patched copy. New runs count
       both fields through their wrap.
     - ``registers`` and ``revb`` in sign-off's bench, ``revbwrap``
       (``make eco-wrap-test``), and seven hand-made mutants of the new
       logic, all caught (``eco/revb/tests.rst``).
   * - B2
     - The document did not say when the core reset reaches the register
       bank. A summary counted 1 or 2 edges after ``rst_n`` falls can still
       wrap a field and set the bit, and a read in those edges returns it.
     - medium
     - "Resets" states that the bank clears at the 4th rising edge of
       ``clk`` after ``rst_n`` falls and runs until then, and the meet row
       is worded from it.
     - Document only. ``revbwrap`` applies minimum-length core resets with
       the fields at 0x8000 and reads ``ERRORS`` first after each, but no
       run places a wrap within those three edges.
   * - B3
     - One bit serves both fields and counts no wraps, so a host that read
       ``COUNT`` before a wrap and ``ERRORS`` after it could add 65,536 to
       a reading taken before the wrap.
     - medium
     - "Revisions" says that the bit is shared, gives a host procedure that
       keeps exact totals from the ``COUNT`` readings alone while fewer than
       65,536 summaries of a field fall between two reads, and says how the
       bit shows that this held.
     - Document only; the bit's set and clear are tested in ``revbwrap``.
   * - B4
     - Revision B differs at the scan ports too: the top's chain 21 gains
       the new flop and one inversion, which revision A's patterns would not
       expect.
     - medium
     - The chain is stated in the plan, the hand-off notes and
       ``doc/checks.rst`` (287 to 288 flops, no longer inverted end to end).
     - ``make checks-revb`` (``check-scan-dwe_top`` on revision B's
       layout).
   * - B5
     - The ECO script took a clock leaf by its name, which a ``clk_reg``
       leaf or one behind a clock gate could also match in another build.
     - low
     - Each leaf is traced through buffers alone up to the ``clk`` port.
     - Sign-off's ``equiv`` (each register's clock and edge) and the
       script's log line naming the leaf.
   * - B6
     - Every touched net loses its whole wire, the clock leaf, the scan
       enable and ``pending`` among them, and the plan gave slack only at
       the taps, with no fallback if the new scan hop missed hold.
     - medium
     - The plan's timing section covers the rerouted loads and the new
       ends, and keeps two spare inverters free as a delay pair.
     - Sign-off's ``slack`` and ``clocks`` on revision B, ``make
       checks-revb`` (flat timing, clock arrivals), and the figures in
       ``runs/eco_revb.rst``.
   * - B7
     - Wording: the meet row said the bit "stays set" where it may have
       been 0; the plan left out the unused flops; a docstring claimed that
       complements match.
     - low
     - Reworded.
     - Read again.

1.1 GHz grade
^^^^^^^^^^^^^

The grade's section of the plan ("1.1 GHz grade") was reviewed against the
requirements and the grade's limits by working its budgets through both
levels and both corners. The review also timed release 1.3's signed-off lane
and peak again with the grade's constraints, and stopped at five faults.
Rows G1 to G5 keep them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The peak's noise-floor paths were missing from the table. At
       909 ps the 26-bit accumulator ``u_noise.total`` reads -5.8 ps and
       ``in_valid`` into ``u_noise.pair_low`` -1.1 ps on release 1.3's
       layout. The row named as the insertion loop was the sorted
       candidates into the list; the loop itself has 22.4 ps.
     - medium
     - Both paths are in the table, closed by the grade's synthesis and
       repair. The rows are relabelled and the loop's figure added.
     - The grade's peak sign-off, ``slack`` passing with +42.1 ps
       (``signoff-54``), and flat timing on the grade's sign-off layouts
       (``make checks GRADE=1100``, ``runs/release_1.4.rst``).
   * - G2
     - The top's IR-drop rows in ``signoff/pending`` name ``dwe_top`` and
       ``dwe_top_revb`` only, so the grade's top would read FAIL on the
       same two items rather than OPEN.
     - medium
     - The plan says that the grade's top reaches OPEN at best. Rows for
       ``dwe_top_1100`` carry the grade's own figures, and ``make
       check-partition-ir`` runs on the grade's layout.
     - ``signoff-55``, OPEN on these two rows alone (5.12% and 7.24%), and
       ``make check-partition-ir`` on the grade (1.64% at worst).
   * - G3
     - "Over 600 ps to spare" on SRAM reads held for the peak only. The
       lane's read reaches its record register with 515.1 ps at 909 ps,
       and 315.4 ps through the bank select.
     - low
     - The lane has rows of its own in the table.
     - The grade's lane sign-off (``signoff-53``, ``slack`` passing).
   * - G4
     - The egress output row carried the ``eg_ready`` input's -35.9 ps.
       The outputs keep +19.3 ps at the peak's budget and about +54 ps at
       the top.
     - low
     - The row is split, and the outputs need no repair.
     - The grade's flat run, ``eg_*`` group: +68.5 ps setup at SS on the
       sign-off layouts.
   * - G5
     - The constraints and the plan cited ``doc/budgets.rst`` for the
       grade's budgets, which it did not hold.
     - low
     - ``doc/budgets.rst`` has a section for the grade with its sets and
       the flat figures.
     - Read again.

Derivative M256
^^^^^^^^^^^^^^^

The derivative's section of the plan ("Derivative M256") was reviewed
against the requirements and the derivative's limits by working bank select,
scan shift, the macro model, pin access, the record path at both corners and
IR drop through the plan and the patched sources. The review also timed the
derivative's first routed lane and release 1.3's lane at SS and FF on the
flow's extraction, read the derivative lane's first sign-off (not yet
recorded), ran the four-state and scan shift simulations on the derivative's
sources and netlist (both clean), and stopped at five faults, kept as rows M1
to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The patch sets ``MACROS`` to ``STATES / 8``. At ``STATES`` = 4,
       which the plan ("Sizing") and the requirements ("Function") allow,
       no macro is built and ``bank_rdata`` is left undriven, so the record
       register loads nothing that was written. The only sign is a lint
       warning (UNDRIVEN), which the builds do not stop on. Revision B's
       ``STATES / 4`` gave one 256x128 a bank at 4 states.
     - low
     - The derivative's ``dwe_lane_records`` stops elaboration unless a
       bank's macros hold the whole record (``eco/m256/rtl.patch``), and
       the plan says that the derivative is built at 8 states only, since
       a 4-state lane would leave half of each 256x256 unused.
     - ``make m256-states`` (a CI step): the derivative's lane elaborates
       at 8 states and stops at 4, and the check fails when the guard is
       taken out. The lane bench, coverage and mutants pass on the guarded
       RTL (CI's ``function-dwe_lane_m256``).
   * - M2
     - The plan keeps release 1.3's partition clock latencies (185 ps at
       the lanes), but the derivative's lane tree is shorter. Its port
       registers sit at a mean of 357.5 ps at SS and 287.8 ps at FF (first
       sign-off, ``clocks``), against 413.3 and 320.0 ps in release 1.3's
       lane and 417.8 and 337.3 ps in the reused peak. Lanes and peak were
       4.5 ps apart at SS and are now 60.3 ps apart. With the top's
       register tree at the mean over the five partitions, the peak's
       registers fall about 48 ps behind the top's, beyond the 30 ps that
       ``doc/budgets.rst`` allows its stations, and the groups that cross
       between lane, top and peak (``eg_*`` among them, whose split counts
       this offset) move by up to that much in flat timing.
     - medium
     - The derivative's lane constraints assume 240 ps at the lane pins
       (185 ps plus the 55.8 ps that the lane's tree lost). The top's tree
       hook and latency stage read the same figure and pad each lane
       branch, and ``check-clocks`` takes it from the lane's own session.
       The rebuilt lane's port registers sit at a mean of 413.7 ps at SS,
       4 ps ahead of the peak's (``runs/m256_closure.rst``).
     - ``make checks GRADE=m256`` on the release build: ``check-clocks``
       and flat timing at every lane port of every instance at SS and FF
       (``runs/release_1.5.rst``).
   * - M3
     - The plan counts a lane's record macros at 10 mW "as in release
       1.3". Sign-off adds each macro's Liberty power to the estimate, and
       the 256x256's Liberty carries the 256x128's clock energy (1.345 pJ
       an edge) and leakage (128.9 uW). The derivative's lane therefore
       counts 15.87 mW of macro power against 21.39 mW, and 24.72 mW in all
       against 31.14 mW (first sign-off, against release 1.3's). The top's
       IR-drop run loads each lane with that figure, so the derivative's
       top would be loaded about 25.7 mW lighter than release 1.3's, and
       the 150.28 mW comparison would pass for the same reason. The strap
       sentence is wrong too: seven and six M5 VDD straps cross the two
       macros, with 763 and 654 cuts to their M4 pins.
     - medium
     - The plan states the power as sign-off counts it, and the chip's
       power is compared with release 1.3's both as sign-off reads it and
       with the replaced macros' Liberty share (2 x 2.82 mW a lane) added
       back. ``make check-partition-ir`` loads each lane with its sign-off
       power. It was not run with the share added, but a lane so loaded
       (about 30.4 mW) stays below release 1.3's lane (31.14 mW) on the same
       top grid, where that check read 1.64% at worst. The strap sentence
       is corrected.
     - The chip power of the derivative's top sign-off at TT, both ways
       (``runs/release_1.5.rst``), and ``make check-partition-ir
       GRADE=m256`` on the release build.
   * - M4
     - The plan follows the read side alone, names the record register
       into the sums as the binding path and gives no hold figure at the
       macro inputs, which need 50 ps at every corner. On the derivative's
       lane the adder cone binds (+85.5 ps at SS, ``u_sums.cand`` to
       ``u_magnitude.metric``, first sign-off) and the record register into
       the sums has +138.5 ps. The write side is what moved. Each
       write-data net now spans both macros (70.2 um median against
       42.0 um), and the SRAM clock leads the write-data registers by
       9.2 ps at FF instead of 19.9 ps, since both macros hang on one net
       near the tree's root. The worst ``wd_in`` hold at FF is +9.1 ps
       against +18.1 ps, 68 of the 512 pins keep under 15 ps (none in
       release 1.3), and flat timing reads partition hold 4 to 6 ps worse.
     - low
     - The plan's record-path section is written from the derivative's
       layout: the adder cone as the binding path, the write-data span, and
       the FF hold at the macro inputs. ``make record-paths`` times the
       read, the record register, the cone and the write data at both
       corners on a routed lane. On the rebuilt lane the write data keeps
       +23.2 ps of hold at FF, as release 1.3's lane (+22.7 ps).
     - ``make record-paths GRADE=m256`` on the release build, and the
       derivative lane's sign-off (``slack``, hold at FF).
   * - M5
     - The Lane floorplan section does not reproduce the layout. It quotes
       11,551 cells and 7,162 um2, which at 52% give a lane 130.464 um
       wide. The floorplan run that made the 135.216 um lane read 11,549
       cells and 7,425.6 um2 (1,839.6 um2 of cells, 5,586.0 um2 of macros).
       The 256x256 is 33.25 um wide, not two 256x128 (33.44 um). Release
       1.3's regions each lay between the two banks' copies of one half,
       paired by their write data, so its read nets were 17.0 um long at
       the median (half-perimeter), and the derivative's are twice that
       (33.2 um median, 50.7 um longest), not "at most 33 um, about the
       distance that release 1.3's read bits travelled".
     - low
     - The section takes its figures from the floorplan run of the
       derivative's synthesis, describes release 1.3's regions as they
       were, and gives the measured read wires (up to about 51 um, with
       over 600 ps of slack left on the read).
     - The section read again against the floorplan run
       (``build/gm256/flow/floorplan.json``) and the derivative lane's
       sign-off (``utilisation_pct``, 52.7% of the core).

Wide derivative
^^^^^^^^^^^^^^^

The plan's section "Wide derivative" was reviewed against the requirements,
the derivative's limits and its issue by working six cases through it on the
working build: the lane's macros, halos, rows and pin edges, the bus strip's
track capacity, the bus hops and their stations, the latency, the clock tree
and IR drop at the new bumps. The lane, peak and top layouts were measured
from their DEF files and views, the chip was timed flat in OpenSTA on the
sign-off layouts of all three levels at SS and FF with the constraints read
at ``DWE_GRADE=wide``, the lane was timed alone at its macro pins, and
``check-partition-ir`` was run on the top's first sign-off. The review
stopped at five faults, kept as rows W1 to W5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Flat timing failed at SS: ``eg_ready`` into the peak's egress
       registers read -36.9 ps (release 1.3: +52.8 ps), while the peak alone
       had +43.0 ps. After the latency stage the top's routed hold repair
       found -53.5 ps at ``u_peak/eg_ready`` and put three hold buffers
       (143.7 ps at SS) on a net that had none in release 1.3. The stage aims
       the top's registers at the middle of each view's earliest and latest
       clock tree paths, and the tall lane's record macros, clocked 102 to
       128 ps ahead of its registers, pull the lane view's earliest path to
       74.8 ps (151.1 ps in release 1.3). The top's registers came to
       343.2 ps against 391.5 to 400.1 ps at the partitions' registers, 48 to
       57 ps apart where "Partition budgets" allows 30. The section "Clock
       tree" named no register target, and its branch lengths were off.
     - high
     - The routed top's registers are aimed at the views' latest clock tree
       path, which the first build of the tree already uses
       (``LATENCY_VIEW_INSERTION=latest`` for the wide derivative alone), and
       long branches get a repeater every 60 um on the bus strip, since the
       peak's unbuffered 220 um branch kept its wire delay at FF
       (``CLOCK_BRANCH_STEP``). The top's registers now sit at 410.0 ps, the
       routed hold repair starts at +2.0 ps, and flat ``eg_*`` reads +45.0 ps.
       "Clock tree" gives the target and the measured branches.
     - ``make checks GRADE=wide``: ``flat-timing`` on ``eg_*`` at SS and on
       every group's hold at FF, and ``check-clocks``. The top's sign-off
       (``slack``).
   * - W2
     - Sign-off's top IR drop reads 5.59% (VDD) and 6.39% (VSS) at
       ``u_peak`` against 2%, and ``signoff/pending`` had no rows for the
       wide top, so it would read FAIL, not OPEN. VDD reads higher than on
       release 1.3 (4.80%) because the peak's centre row (y = 102.33 um),
       where sign-off loads the partition, lies midway between two bump rows,
       where release 1.3's lay under a VDD bump. A tall lane has 14 M5
       straps a rail against 25, so each carries 3.09 mA against 1.78 mA.
     - medium
     - Rows ``dwe_top_wide:ir:drop/VDD`` and ``/VSS`` in
       ``signoff/pending`` with a ``tool:`` reason and these figures, and the
       reading and its cause in the plan. Spread over the pins,
       ``check-partition-ir`` reads 1.61% and 1.46%.
     - The top's sign-off, OPEN on these two rows alone, and ``make
       check-partition-ir GRADE=wide``.
   * - W3
     - "Lane floorplan" said that the two halves' read data meet in the
       middle of the region. With ``MY`` and ``R0`` every macro keeps its read
       data at the bottom of its pin edge, so half 0's ``rd_out`` lies at
       y = 9.8 to 46.3 um and half 1's at 94.2 to 130.8 um, 48 um apart. The
       read nets are 21 to 22 um at the median and 35.2 um at most (release
       1.3: 17.0 um), and each bank's address spans both halves (101 um).
       The read still has +716 ps into the record register at SS.
     - low
     - The section gives the pin positions and the measured read and
       address wires. The orientations stay ``MY`` and ``R0``, since the
       read has over 700 ps to spare.
     - The section read again against the lane's layout and sign-off.
   * - W4
     - The issue asks for the bus stations to be counted again from placed
       wire lengths, and "Buses and latency" gave estimates at 0.8 ps/um,
       cited a run record that did not exist, put every copy of the west
       station in the west strip (the placer put the copies for lanes 1 to
       3 in the bus strip beside their lanes) and left out ``ctl_*``,
       ``sts_*`` and the egress.
     - medium
     - A table of every hop with its routed length and flat slack, and the
       run record ``runs/wide_closure.rst``. No station is needed.
     - ``make checks GRADE=wide`` (``flat-timing``) and the run record.
   * - W5
     - The section stated none of the issue's targets for hold buffers (at
       most 9,000), power at TT (at most 154.8 mW) and SLVT (at most 28%),
       and did not say how the macro inputs meet hold. Release 1.3's note
       of about five buffers a macro input would come to 11,040 on the
       lanes' 16 record macros.
     - low
     - The section gives the three targets with the layout's figures, and
       the SRAM clock lead that holds the macro inputs with no buffer.
     - ``check-vt``, ``hold-classes`` and the top's sign-off power at TT.
