Revision B testbench
====================

Revision B changes ``ID`` to 0x44574532, adds ``ERRORS.wrapped`` (bit 2),
which is set when either ``COUNT`` field wraps from 0xFFFF to 0, and ends the
output rule's hold at the edge that takes the pending summary. The rules are
in ``doc/interface.rst`` under "Revisions", "Output rule" and "Requests that
meet". The revision B testbench is revision A's with ``eco/revb/tb.patch``
applied after ``rtl.patch``, and then ``eco/revb/tb_output_rule.patch``,
which adds the output rule's phases to ``revb`` and the run ``outputheld``.
``tb.patch`` is held fixed with the testbench, so the later change stands in
a patch of its own. ``make eco-src`` writes them all into
``build/eco/revb/src``.

Changes to the bench
--------------------

The scripts in ``tests/cases`` were generated for revision A, so the bench
expects the revision B identifier whenever a script reads ``ID``. No other
expected value changes. No scripted run comes near a wrap, so bit 2 of
``ERRORS`` reads 0 in all of them.

Three runs are added, none of them with case files. Sign-off allows twelve
runs and revision A already has eleven, so sign-off's bench takes the short
one, ``revb``, which checks ``ID`` after each reset, finds the cycle offsets
below and checks the output rule, in 177,790 cycles. The long one,
``revbwrap``, makes the same ``ID`` and offset checks and then every check
that needs a ``COUNT`` field to wrap. At 52 million cycles it can't stand
among sign-off's runs, whose netlist and mutant checks repeat every run many
times, so ``make eco-wrap-test`` runs it on the revision B RTL (and ``make
signoff`` calls that target). The third, ``outputheld``, is a listed miss and
is described at the end. The bench makes its own tiles with zero data and
checks the order of their beats, the beat kinds and counts, and every summary
field up to the expected beat, but not the map and list contents. It also
keeps its own copy of ``COUNT`` and ``ERRORS``, updated from the summaries
taken and the writes made, and compares every read of either register with
it in full. A check of
one ``ERRORS`` bit is therefore also a check that the other bits did not move.

Tiles are made as cheaply as the interface allows. A completed tile has one
symbol (``L`` = 0), which is 256 ingress beats, and the next tile's final pass
cannot start before its summary is taken. A failed tile has two symbols and
fails on the first beat of the tile after it, where it expects
``{id, 0, 1}``. It costs one ingress beat and one summary beat, and its
``TILE`` write is made while a completed tile streams. A completed and a
failed tile together take about 320 cycles. The completed field is the
expensive one, and taking it to 0xFFFF took 21.06 million cycles.

The run ``revbwrap``
--------------------

The run logs the cycle where each core reset is applied. Both fields reach
the top at cycle 21.06 million, and the three core resets follow at 31.55,
42.04 and 52.52 million. Each climb from 0 to 0x8000 takes 10.49 million
cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - What is checked
   * - ID
     - ``ID`` reads 0x44574532 after power-up, after ``rst_n`` alone, after
       ``rst_reg_n`` alone and after both. ``ERRORS`` and ``COUNT`` read 0
       after power-up.
   * - Same cycle
     - Offset sweeps of a ``COUNT`` read and of an ``ERRORS`` read and write
       (see below).
   * - Completed field
     - 65,535 completed and 65,533 failed tiles in all. ``COUNT`` reads
       0xFFFDFFFF and ``wrapped`` is 0. One more completed tile, then
       ``COUNT`` reads 0xFFFD0000 and ``ERRORS`` 0x6.
   * - Clearing
     - With the queue overfilled ``ERRORS`` reads 0x7. Writing 0 leaves 0x7,
       writing 0x3 leaves 0x4. One failed tile and another overfill give
       0x7. Writing 0x4 leaves 0x3.
   * - Failed field
     - One more failed tile takes the failed field to 0xFFFF, and
       ``wrapped`` is still 0. The field then wraps in the cycle where a
       write of 0x4 to ``ERRORS`` is performed. The wrap wins, so ``ERRORS``
       reads 0x7 and the failed field 0.
   * - ``rst_reg_n``
     - After a register-port reset alone, ``ERRORS`` (0x7) and ``COUNT``
       read as before.
   * - Core resets
     - Both fields are taken to 0x8000, then a 16-cycle core reset is
       applied alone (``wrapped`` set before it), with ``rst_reg_n``, and in
       traffic (two tiles queued, the reset after 64 map beats). The first
       access after each reset is an ``ERRORS`` read, which must return 0,
       and ``COUNT`` must read 0 next. At the end, one completed and one
       failed tile give ``COUNT`` 0x00010001.

``wrapped`` is set before the first core reset only. Setting it again before
the other two would take another 65,536 tiles of one field each time, so
those two resets check the fields and not the bit.

Wrap and clearing write in one cycle
------------------------------------

The bench moves the cycle of a wrap through the egress. It holds the summary
beat with ``eg_ready`` low and releases it a chosen number of ``clk`` cycles
(the offset) after it raises ``reg_req``. Both clocks have fixed periods and
the host raises ``reg_req`` on a falling edge of ``clk_reg``, so the access is
performed a fixed number of cycles after ``reg_req`` rises, and the count
moves a fixed number of cycles after the release. No signal inside the
design is read, since sign-off does not allow the bench to reach inside it.

The offset is found with ``COUNT`` reads against a held failed summary, at
offsets 0 to 63. Reads show the new count up to offset 24 and the old count
from 25, so at 25 the count moves at the edge where the read is performed.

The trial needs a write, so the bench also checks that writes and reads of
``ERRORS`` are performed at the same point of the handshake. It uses
``ERRORS.mismatch``, which is set when a failed tile's close marker leaves
the ingress. The marker waits while an earlier summary is pending, so it
moves with the release too. A read shows the bit up to offset 26 and not from
27. After a write of 1 to the bit, it is gone up to offset 26 and still set
from 27, because the event wins as the document says for bits 0 and 1. Both
sweeps change at 27, so writes and reads are performed in the same cycle.
After the trial, offsets 24 and 25 are swept again and give 25 again. The
trial write at offset 25 was therefore performed in the cycle of the wrap,
and the exact cycle was hit.

The output rule in ``revb``
---------------------------

``revb`` ends with four phases on the output rule. In each, two completed
tiles A and B are queued, ``eg_ready`` stays high, A's 256 beats are sent
back to back, and the source then idles until B's first beat is offered at a
set edge. Edges are counted from X, the edge that takes A's summary at the
east port. The bench predicts X from A's list beats, which are taken on
consecutive edges up to the summary, and fails unless B's first beat is
offered and taken at the intended edge. Every final-pass beat of both tiles
must reach the east port within the latency limit of 17 cycles, and the
summary within 11 cycles of the last map beat. B's first map beat must be
taken 15 edges after the later of its own take and X, as "Pipeline and
latency" in the Namangan-DWE plan gives. The update rate is not measured,
because the source idles, and the phases print their latency on plain lines
so that the run gives no ``FIGURE`` lines.

.. list-table::
   :header-rows: 1

   * - Phase
     - B's first beat taken at
     - B's first map beat taken at
     - Largest latency (cycles)
   * - 1
     - X
     - X+15
     - 15
   * - 2
     - X+1
     - X+16
     - 15
   * - 3
     - X+2
     - X+17
     - 15
   * - 4
     - X-2, held by the output rule
     - X+15
     - 17

Results
-------

All twelve of sign-off's runs pass on the revision B RTL in its bench
(``signoff run signoff/dwe_top_revb.toml --only lock,design,bench -j 4 --out
build/eco/revb/so_bench``), in 5.8 s of simulation together, and
``revbwrap`` passes in ``make eco-wrap-test`` (379.1 s). The times in the
table are the simulator's wall times in sign-off's logs, and for
``revbwrap`` that of ``make eco-wrap-test``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
     - Revision B
     - Revision A
   * - ten scripted runs, ``registers`` aside
     - 5,690 to 342,050
     - 0.04 to 1.67 s
     - pass
     - pass
   * - ``registers``
     - 160,590
     - 0.83 s
     - pass
     - fail
   * - ``revb`` (short)
     - 177,790
     - 1.01 s
     - pass
     - fail
   * - ``revbwrap``
     - 52,523,280
     - 379.1 s
     - pass
     - fail

On revision A (``TB_RTL_DIRS`` at ``rtl/``, with the patched bench, built by
``make sim-verilator``) the failures come at the first ``ID`` read, at cycle
200::

   ERROR registers phase 1, 200.4 ns, cycle 200: register 00 read 44574531, expected 44574532 under mask ffffffff
   ERROR revb phase 0, 200.4 ns, cycle 200: ID after power-up: register 00 read 44574531, expected 44574532

To see the next check that revision A fails, the long run was also run on it
from a scratch copy of the bench that expects the revision A identifier. That
copy was taken from an earlier version of the patch, before the ``ERRORS``
sweeps and the last failed tile were added. It failed where the completed
field wrapped, because bit 2 stays 0::

   ERROR revb phase 0, 20988480.4 ns, cycle 20988480: ERRORS after the completed field wrapped: register 03 read 00000002, expected 00000006

The length of ``revbwrap`` is set by the completed field. Its 65,536 tiles
need 16.8 million ingress beats at least, and the three core resets need
another 32,768 each, so the run cannot be made much shorter without dropping
one of those checks. ``seconds`` in the bench entry of
``designs/dwe_top_revb.json`` stays at 40.

Mutants
-------

Sign-off's mutant check on revision B (``signoff run
signoff/dwe_top_revb.toml --only lock,design,bench,coverage,mutants -j 4
--out build/eco/revb/so_mutants``) passed, and took 1,570 s for the
mutants. It caught 28 of 30 mutants over all modules and 19 of 20 in control
logic. Mutant 101 was proved equivalent and replaced by 110, which was
caught. Coverage passed in the same run, with 99.7% of lines and 99.3% of
branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change (sign-off's text)
     - Status
   * - 3
     - ``start`` also true in ``LOAD`` (``state[0]`` stuck at 0 in
       ``state == IDLE``, ``dwe_reg_frontend.sv``)
     - survived
   * - 6
     - ``access_addr`` loads on every cycle of the synchronized request
       (``!request_seen`` stuck at 1, ``dwe_regfile.sv``)
     - survived
   * - 94
     - lane 1 writes a record on a close marker (``~pipe_close[8]`` stuck
       at 1, ``dwe_lane.sv``)
     - survived

These are revision A's own three survivors, with the same numbers, and
``tb/README.rst`` ("Mutant survivors") gives their arguments and the proofs
that stand in for 3 and 6. For release 1.5, mutant 6 was proved again on
revision B's register bank (``regport:top6_revb``, with its twin
``top6_revb_fast_clk_reg`` failing as it must, ``make proofs``), since the
derivative M256 ships that register file. Mutant 3 lies in the register
front end, which revision B does not change. No mutant of the draw
falls in the new logic (``wrapped``, the count wrap, ``ID`` or the
``ERRORS`` read), so the draw alone says nothing about it.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

To cover the new logic, the long run was run on seven hand-made mutants of the
patched ``dwe_regfile.sv``, each a scratch copy outside the repository, with
``make sim-verilator``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - clear wins
     - ``wrapped <= (wrapped | count_wrap) & ~access_wdata[2]``
     - caught at 21.06 M (``ERRORS`` 0x3 after the wrap met the write)
   * - failed field ignored
     - ``count_wrap`` from the completed field only
     - caught at 21.06 M (``ERRORS`` 0x3 after the wrap met the write)
   * - completed field ignored
     - ``count_wrap`` from the failed field only
     - caught at 21.06 M (``ERRORS`` 0x2 after the completed field wrapped)
   * - no core reset
     - ``wrapped`` keeps its value in a core reset
     - caught at 31.55 M (``ERRORS`` 0x4 as the first access after ``rst_n``)
   * - failed field early
     - ``&failed_count[15:1]``, which also sets the bit when a failed tile
       is counted at 0xFFFE
     - caught at 21.06 M (``ERRORS`` 0x7 with the failed field at 0xFFFF)
   * - port reset clears
     - ``wrapped`` also cleared by ``port_reset_seen``
     - caught at 21.07 M (``ERRORS`` 0x3 after ``rst_reg_n`` alone)
   * - any write clears
     - every ``ERRORS`` write clears ``wrapped``, whatever bit 2 is
     - caught at 21.06 M (``ERRORS`` 0x3 after a write of 0)

In a first version of the run the failed field passed 0xFFFE while
``wrapped`` was already set, which hides the early mutant of that field. The
run now takes the field to 0xFFFF with the bit clear and reads ``ERRORS``
there.

Runs on the netlists
--------------------

Both runs were also simulated on revision B's routed netlists, with the
bench as it is. ``make eco-wrap-netlist`` builds the bench on the top's
netlist with those of its four lanes and its peak (about 76,000 cells), the
cell models that synthesis writes without delays, and the clock gate and
SRAM models of ``tb/models``. It runs ``revb`` first, then ``revbwrap``, and
fails unless each run ends with ``BENCH PASS`` within four hours. The
netlists are copied into the run's folder (``ECO_NETLIST_DIR``,
``build/eco/revb/netlist`` unless set) before the build, and a missing one
stops the target there. It takes about three quarters of an hour, so CI
does not run it.

Verilator starts every flop at a random value (seed ``ECO_NETLIST_SEED``, 1
unless set). ``ECO_NETLIST_SIM=fourstate`` runs the same bench in the
four-state simulator instead, where flops start at X. Verilator is the
default because it was the faster of the two on ``revb``: 6.1 to 7.0 s
(25,000 to 29,000 cycles/s) after a build of 97 s, against 20 s (about
8,900 cycles/s) after 2.4 s of start-up. The four-state simulator was no
faster on two or four threads than on one.

The netlists were those of the working build of release 1.6's layouts
(commit ``c3035bb``), whose DEFs have release 1.6's SHA-256
(``621e9ae01226...`` revision B's top, ``cc8c96f061bf...`` lane,
``a2752859483c...`` peak). The runs are recorded in "Revision B's long run
on the netlists". They were made with the bench before ``revb`` had its
output rule phases, and on netlists without the output rule's mend, so the
cycle counts below are those of the older runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Cycles
     - Time
     - Result
   * - ``revb``
     - Verilator
     - 175,290
     - 7.0 s
     - pass
   * - ``revb``
     - four-state
     - 175,290
     - 22.6 s with the build
     - pass
   * - ``revbwrap``
     - Verilator
     - 52,524,220
     - 2,515 s
     - pass
   * - ``revbwrap``
     - four-state
     - 52,524,220
     - 6,992.6 s
     - pass

In both simulators each checkpoint of the long run came at the cycle of the
RTL run (both fields near the top at 21,059,284, the core resets at
31,550,560, 42,037,000 and 52,523,610), and the same-cycle offset was 25
again. Its closing line, with the counts of beats and stalls, equals the RTL
run's.

To see the target fail, the D input of the flop of ``completed_count[15]``
was tied to 0 in a scratch copy of the top's netlist. ``revb`` still passed,
since it never takes the field past 0x7FFF, and ``revbwrap`` failed at the
first read near the top::

   ERROR revbwrap phase 0, 21059400.4 ns, cycle 21059400: COUNT at 0xFFFF: register 04 read fffd7fff, expected fffdffff

The run ``outputheld``
----------------------

A first final-pass beat offered three or more edges before X is taken at
once. The ingress buffer has two slots, so ``ig_ready`` falls only after it
has taken that beat and the next, and the output rule then holds both until
X. The beat reaches the east port at X+15, 18 or more cycles after its take,
which exceeds the latency limit of 17 cycles. The run ``outputheld`` has the
phases of ``revb`` with B's first beat at X-3 and X-4. It is in no run list
of sign-off, and ``make eco-outputheld`` runs it on the revision B RTL and
fails unless it ends on ``BENCH PASS``. It fails in its first phase::

   outputheld phase 1: first beat offered at X-3, taken at the west port at X-3, map beat at the east port at X+15
   outputheld phase 1: latency 18 cycles, summary 11 cycles after the last map beat
   ERROR outputheld phase 1, 883.5 ns, cycle 884: latency 18 cycles exceeds 17

A scratch copy of the bench with the X-4 phase alone gave 19 cycles.

Not run
-------

The output rule phases of ``revb`` have not been run on the netlists. No run
checks the cycle where a held close marker leaves the ingress, other than
through the ``ERRORS.mismatch`` sweeps above.

Sign-off's netlist check runs ``revb`` only, on the synthesized and the
final netlist like every other run of its bench. The long run is far longer
than the other runs together, and that check runs each of its runs eight
times. Of the proofs in ``tb/proofs`` only mutant 6's was run on revision B
(see above). Since the wrap can't be reached in a short run, a mutant of the new
logic drawn by sign-off would survive its bench; the hand-made mutants
above stand in. In the three draws run for the derivative (``tb/README.rst``,
"Derivative M256"), the one mutant that landed in the wrap logic was caught.
