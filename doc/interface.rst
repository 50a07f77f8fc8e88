Namangan-DWE interface
======================

This is what the engine shows at its ports and registers. Everything that a
testbench needs to predict the egress stream is here or in the number formats
of the plan (``doc/plan.rst``, sections "Number formats" and "Hypothesis
update").

Top-level ports
---------------

All signals are active high unless the name ends in ``_n``. Every port except
the clocks, resets and ``reg_*`` is sampled or launched on the rising edge of
``clk``. ``reg_*`` belong to ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, asynchronous assertion, active low
   * - ``clk_reg``
     - in
     - 1
     - north
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - north
     - register-port reset, asynchronous assertion, active low
   * - ``ig_valid``
     - in
     - 1
     - west
     - ingress beat offered
   * - ``ig_ready``
     - out
     - 1
     - west
     - ingress beat taken at an edge where both are high
   * - ``ig_data``
     - in
     - 128
     - west
     - four cells of signed 16-bit I and Q
   * - ``ig_tag``
     - in
     - 24
     - west
     - {tile[7:0], symbol[7:0], beat[7:0]}
   * - ``eg_valid``
     - out
     - 1
     - east
     - egress beat offered
   * - ``eg_ready``
     - in
     - 1
     - east
     - egress beat taken at an edge where both are high
   * - ``eg_data``
     - out
     - 128
     - east
     - map, list or summary beat
   * - ``eg_kind``
     - out
     - 2
     - east
     - 0 map, 1 list, 2 summary (3 is never sent)
   * - ``eg_last``
     - out
     - 1
     - east
     - high on the summary beat, the last beat of a tile
   * - ``reg_req``
     - in
     - 1
     - north
     - register request level (four-phase)
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 write, 0 read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 6
     - north
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - north
     - acknowledge level (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, valid while ``reg_ack`` is high after a read, else 0
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 25
     - south
     - scan chain outputs

Scan chain ports are assigned as follows: bits 3:0 ``u_lane0``, 7:4
``u_lane1``, 11:8 ``u_lane2``, 15:12 ``u_lane3``, 19:16 ``u_peak``, 23:20 the
top's ``clk`` registers and bit 24 the top's ``clk_reg`` registers. In the RTL
the chains are open (``scan_out`` is driven low) and they are stitched after
placement.

Ingress
-------

A beat is taken at a rising edge of ``clk`` where ``ig_valid`` and
``ig_ready`` are both high. ``ig_ready`` never depends combinationally on
``ig_valid``. The source may hold or withdraw a beat that was not taken.

Cell ``j`` of a beat (``j`` = 0 to 3) occupies ``ig_data[32j+31:32j]``, with I
in the low half and Q in the high half, both signed two's complement. Beat
``b`` of a symbol carries cells ``4b`` to ``4b+3`` of the tile.

The tag carries the tile identifier (bits 23:16), the symbol index (bits
15:8) and the beat index (bits 7:0). A tile is sent as symbols 0 to ``L`` in
order (``L`` is the tile's last symbol from the ``TILE`` register), each as
beats 0 to 255 in order.

``ig_ready`` is low:

* from the 3rd rising edge of ``clk`` after ``rst_n`` falls, while the core
  is in reset, and for the first cycle after it (the reset passes a
  synchronizer and a register first);
* while no tile is running (none has been queued through ``TILE``). After the
  last beat of a tile with no next tile queued, at most one more beat is
  taken, and it is held;
* while the ingress buffer, which holds two beats, is full. It fills only when
  the engine holds beats back: under the output rule below, after a mismatch
  with no next tile queued, for one cycle after any other mismatch, because
  the close marker takes a pipeline cycle, and at the start of a tile queued
  while no tile ran. A source that offers a beat in every cycle sees
  ``ig_ready`` low at the second rising edge of ``clk`` after a mismatching
  beat was taken. A tile queued while no tile ran reads its first aiding word
  first, so its first beat leaves the ingress no earlier than the third edge
  after ``E``, the first edge at which ``ig_ready`` is high for the tile. A
  source that offers a beat in every cycle then sees ``ig_ready`` low at
  ``E+2`` and ``E+3``, and at ``E+1`` as well if one beat was held while no
  tile ran. If two beats were held, ``E`` comes later, at the edge after the
  first of them leaves, and ``ig_ready`` does not fall.

Tag check
~~~~~~~~~

The ingress expects ``{T, s, b}`` for the running tile ``T``, starting with
``{T, 0, 0}``. Each taken beat that equals the expected tag is processed and
the expected tag advances. A beat whose tag differs in any field closes the
running tile as failed:

1. The tile's close marker is sent down the pipeline behind the tile's last
   good beat, so the tile's output is the map beats of its final pass that
   were taken before the error (none if the error came in an earlier pass),
   followed by a summary beat with the failed status and no list.
2. The summary records which fields differed and the expected symbol and
   beat.
   ``ERRORS.mismatch`` is set when the close marker leaves the ingress.
3. The ingress drops beats until one equals ``{Q, 0, 0}``, where ``Q`` is the
   next tile in the queue. The mismatching beat itself is the first one
   compared. While no next tile is queued, beats are held, not dropped. The
   buffer then holds the mismatching beat and at most one beat taken after
   it, and ``ig_ready`` stays low until the host writes ``TILE``. The beat
   equal to ``{Q, 0, 0}`` becomes symbol 0, beat 0 of tile ``Q``.

A beat of tile ``Q`` that arrives while ``T`` still runs is therefore never
lost: it fails ``T`` and then starts ``Q``. A stream that carries more
symbols than ``T``'s configuration completes ``T`` normally and fails the
tile after it, and one that carries fewer fails ``T`` at the first beat of the
next tile.

Output rule
~~~~~~~~~~~

Map and list are single-buffered. The first beat of a tile's final pass, and a
close marker, are not sent down the pipeline while an earlier tile's output is
still pending (its summary beat has not been taken at the east port). Beats
wait in the ingress buffer, and ``ig_ready`` falls once it is full. A tile of
one symbol can therefore see ``ig_ready`` held low.

The hold ends at the edge ``X`` that takes the summary beat. A held beat or
close marker leaves the ingress at the next edge, so with ``eg_ready`` high a
held beat's map beat is taken at the east port 15 edges after the summary's
take. A first beat taken at the summary's edge or later is not held and keeps
the usual 15 edges from its own take. Neither holds at the start of a
one-symbol tile queued while no tile ran, whose first beat leaves the ingress
no earlier than ``E+3`` ("Ingress"): beats taken at ``E`` and ``E+1`` take 17
edges (16 if the first beat is taken at ``E+1``), a held first beat's map beat
is taken at the later of ``X+15`` and ``E+17``, and behind a beat held while
no tile ran the beat taken at ``E`` takes 18 edges, one more than the required
17 (17 at ``E+1``, 16 at ``E+2``). With two beats held, or in a longer tile,
the usual 15 edges and the hold above apply. A held beat's latency counts from
its own take, so a beat taken more than two edges before the summary's take
exceeds 17 cycles. In revision A the hold ends three edges later, when the
peak's ``sts_done`` has passed a register at the top, so ``X+15`` becomes
``X+18``.

Egress
------

A beat is taken at a rising edge of ``clk`` where ``eg_valid`` and
``eg_ready`` are both high. While ``eg_valid`` is high and ``eg_ready`` is
low, ``eg_valid``, ``eg_data``, ``eg_kind`` and ``eg_last`` hold. ``eg_valid``
is low from the 5th rising edge of ``clk`` after ``rst_n`` falls, during core
reset and in the first cycle after it, and no beat of a tile that was running or pending before a core reset is sent after it.

Each tile gives, in this order:

* 256 map beats, ``eg_kind`` = 0, for map addresses 0 to 255;
* 8 list beats, ``eg_kind`` = 1;
* 1 summary beat, ``eg_kind`` = 2, ``eg_last`` = 1.

A failed tile gives only the map beats of its final pass that were taken at
the ingress before the error, then its summary. ``eg_last`` is 0 on every
other beat.

While ``eg_ready`` stays high, a completed tile's summary beat is offered at
most 11 cycles after its last map beat was taken. A failed tile's summary is
offered at the later of two times, whatever ``eg_ready`` does: 17 cycles after
an edge ``F`` and, if the tile has map beats, 1 or 2 cycles after the last one
is taken, which can be the later time after a readback. ``F`` is the latest of
the edge that takes the mismatching beat, the edge that takes an earlier
tile's pending summary (three edges later in revision A), and, for a tile
queued while no tile ran, the second edge after the first edge at which
``ig_ready`` is high for it, or the second edge before that one if two beats
waited in the ingress buffer. ``F`` is one edge later than the second of these
if the tile's first final-pass beat was taken just before the mismatching beat
and before that edge, and one edge later than the third if the tile's first
beat was.

Map beat
~~~~~~~~

Map beat ``b`` carries cells ``4b`` to ``4b+3``. Cell ``4b+j`` is at
``eg_data[32j+31:32j]``: the best state's I accumulator in the low half and
its Q accumulator in the high half, both signed 16-bit.

List beat
~~~~~~~~~

List beat ``k`` (0 to 7) carries list entries ``4k`` to ``4k+3``, entry
``4k+m`` at ``eg_data[32m+31:32m]``. Entry 0 ranks highest.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - metric of the cell (unsigned)
   * - 25:16
     - cell index, 0 to 1,023
   * - 28:26
     - best state of the cell
   * - 30:29
     - 0
   * - 31
     - valid

Entries rank by valid bit first, then by larger metric, then by lower cell
index. Every entry of a completed tile is valid, since a tile offers 1,024
cells.

Summary beat
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tile identifier
   * - 15:8
     - last symbol ``L`` of the tile's configuration
   * - 20:16
     - satellite
   * - 23:21
     - 0
   * - 24
     - failed
   * - 25
     - tile field mismatched (failed tiles only)
   * - 26
     - symbol field mismatched (failed tiles only)
   * - 27
     - beat field mismatched (failed tiles only)
   * - 31:28
     - 0
   * - 39:32
     - expected symbol at the error, else 0
   * - 47:40
     - expected beat at the error, else 0
   * - 63:48
     - noise floor: the sum of the metrics of the final-pass cells sent,
       shifted right by 10 (the mean over 1,024 cells for a completed tile)
   * - 127:64
     - 0

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
all four until ``reg_ack`` rises. After a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, the engine lowers
``reg_ack``, and the host may start the next access once it sees ``reg_ack``
low. The request and the acknowledge each pass a two-flop synchronizer.
While neither domain is in reset, ``reg_ack`` rises at the 6th rising edge of
``clk_reg`` after ``reg_req`` rises and falls at the 5th after ``reg_req``
falls. A host that drives ``reg_req`` and samples ``reg_ack`` on rising edges
of ``clk_reg`` therefore sees the acknowledge 7 cycles after it raises the
request, and sees it fall 6 cycles after it lowers the request. Every access
is performed exactly once, in the ``clk`` domain, at some cycle between the
request and the acknowledge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44574531 (A), 0x44574532 (B)
     - identifier, which gives the revision
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [0] tile running, [1] next tile queued, [2] output pending,
       [3] dropping after a mismatch (set when the close marker leaves the
       ingress, cleared when the beat equal to ``{Q, 0, 0}`` leaves it),
       [15:8] running tile, [23:16] queued tile
   * - 0x02
     - ``TILE``
     - RW
     - 0
     - [7:0] tile identifier, [15:8] last symbol ``L`` (a tile has ``L+1``
       symbols), [20:16] satellite, [27:24] scaling shift, [28] aiding enable.
       A write queues a tile.
   * - 0x03
     - ``ERRORS``
     - RW1C
     - 0
     - [0] ``TILE`` written with the queue full, [1] a tile failed on a tag
       mismatch, [2] ``wrapped`` (revision B; reads 0 in revision A).
       Writing 1 clears a bit.
   * - 0x04
     - ``COUNT``
     - RO
     - 0
     - [15:0] tiles completed, [31:16] tiles failed, counted when the
       summary is taken at the east port; both wrap
   * - 0x08
     - ``AID_ADDR``
     - RW
     - 0
     - [7:0] aiding table word (symbol index)
   * - 0x09
     - ``AID_LO``
     - RW
     - 0
     - write: holds bits 31:0 for the next ``AID_HI`` write. Read: bits
       31:0 of word ``AID_ADDR`` of the table
   * - 0x0A
     - ``AID_HI``
     - RW
     - none
     - write: writes ``{reg_wdata, AID_LO}`` to word ``AID_ADDR`` of the table.
       Read: bits 63:32 of word ``AID_ADDR``. Either access then increments
       ``AID_ADDR`` (wrapping)

Unlisted addresses read 0 and ignore writes. Bits not named read 0.

Revisions
~~~~~~~~~

Revision A is release 1.2. Revision B differs from it only in ``ID``, in
``ERRORS.wrapped`` and in the end of the output rule's hold ("Output rule"),
and is built as a metal-only change of the same layout.
A host tells them apart by ``ID``. The 1.1 GHz grade, the derivative M256
(record banks on one 256x256 macro each) and the wide derivative carry revision B's function and
read revision B's ``ID``, since nothing at the ports or in the registers
differs, so ``ID`` does not tell them from revision B.

``ERRORS.wrapped`` is set at the rising edge of ``clk`` where a summary is
counted into a ``COUNT`` field that holds 0xFFFF, so that the field wraps to
0. The bit and the field change at the same edge, so any access that shows
the field past its wrap also shows the bit. One bit serves both fields, and
it does not count wraps. Like bits 0 and 1, it stays set until a write to
``ERRORS`` with bit 2 at 1 or a core reset, and a write with bit 2 at 0
leaves it. A core reset clears it and both ``COUNT`` fields at the same
edge, whatever their values. A register-port reset leaves it.

A host keeps exact totals from ``COUNT`` alone. It keeps each field's
previous reading (0 after a core reset) and, at every read, adds the
difference from it, modulo 65,536, to its total. A field that reads lower than before is
taken to have wrapped once since the previous read. This is exact while
fewer than 65,536 summaries of one field are counted between two reads. In
revision B, bit 2 checks that condition. The host clears the bit before one
``COUNT`` read, and if the bit still reads 0 after the next ``COUNT`` read,
no field wrapped in between, so no count was lost. A set bit does not mean
that a count was lost, and it can't restore one.

Tile queue
~~~~~~~~~~

The sequencer holds two tiles: the running one and the next. A ``TILE`` write
goes to the first free place. A ``TILE`` write while both are held changes
nothing but sets ``ERRORS.full``. A failed tile stays running until its close
marker has left the ingress, which the output rule can delay, so a host
should read ``STATUS`` before queueing behind a failed tile. ``TILE`` reads
back the last write that was accepted into the queue. The tile fields of
``STATUS`` read 0 while their place is empty. A tile stops running when its last beat, or
its close marker, has left the ingress, and the next one runs from the
following cycle. ``STATUS`` shows both places.

Aiding table
~~~~~~~~~~~~

Word ``s`` of the table holds symbol ``s`` for all 32 satellites: bit ``2v``
is satellite ``v``'s aided data bit and bit ``2v+1`` its known flag. The table
is not cleared by any reset and holds unknown values after power-up, so it
must be written before a tile with aiding enabled runs. The engine reads the
word of symbol ``s`` at some cycle after the tile has become the running or
the queued tile and before beat 0 of symbol ``s`` is processed. A register
access that meets an engine read in the same cycle waits one cycle. Whether a
write to the words of a running or queued tile takes effect for that tile is
free: write the table between tiles.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register access and engine read on the aiding table in one cycle
     - the engine read goes first, the register access one cycle later
   * - ``TILE`` write while a tile runs
     - the tile becomes the next tile; it runs right after the running one
   * - ``TILE`` write with both places held
     - ignored, ``ERRORS.full`` set; the running and next tiles are unchanged
   * - ``AID_*`` write for words of the running or next tile
     - free whether that tile sees the old or the new word
   * - egress stall while a final pass writes the map
     - map writes go on; beats that the 8-beat egress buffer cannot hold are
       read back from the map afterwards, in address order, only after they
       have been written
   * - a following tile's final pass while output is pending
     - held at the ingress until the pending summary is taken
   * - a following tile's close marker while output is pending
     - held at the ingress likewise
   * - ``COUNT`` field wrapping in the cycle where a write to ``ERRORS``
       with bit 2 at 1 is performed (revision B)
     - the wrap wins: ``ERRORS.wrapped`` is set after that cycle, whether it
       was set before or not, as bits 0 and 1 are when their event meets a
       clearing write
   * - ``COUNT`` field wrapping while ``rst_n`` is low (revision B)
     - until the reset takes effect (see "Resets") the field wraps and sets
       ``ERRORS.wrapped`` as usual; from then on no summary is counted, and
       the reset clears both fields and the bit
   * - ``rst_n`` during a register access
     - see "Resets" below
   * - ``rst_reg_n`` during a register access
     - see "Resets" below

Resets
------

Both resets are asserted asynchronously and released synchronously inside,
through two-flop synchronizers. The clock of a domain must run while its reset
is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register: tile queue, ingress buffer and tag state,
       pipeline, record bank tags, map readback state, top-32 list, noise
       floor, egress buffer and port, ``ERRORS``, ``COUNT``,
       ``AID_ADDR``, ``AID_LO``
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - the ``clk_reg`` front end: ``reg_ack``, ``reg_rdata``, the held
       request

Neither reset clears the SRAM contents (aiding table, records, map).

The core reset clears the register bank (``ERRORS``, ``COUNT``, ``TILE``,
``AID_ADDR``, ``AID_LO``) at the 4th rising edge of ``clk`` after ``rst_n``
falls. At the first three edges the bank still runs, so a summary counted
there still counts, and an access performed there completes on the old
state.

A core reset alone:

* stops the tile traffic. ``ig_ready`` is low from the 3rd rising edge of
  ``clk`` after ``rst_n`` falls and ``eg_valid`` from the 5th, through the
  reset and the first cycle after it. Beats and tiles in flight are lost,
  and the host must queue tiles again.
* does not disturb a register access in flight. An access that the core side
  had already performed completes once with the data from before the reset.
  One that it had not yet performed is performed after the reset ends, on the
  reset state.

A register-port reset alone:

* drops ``reg_ack`` and ``reg_rdata`` to 0 (from the 4th rising edge of
  ``clk_reg`` after ``rst_reg_n`` falls) and abandons an access in flight. A
  write in flight is performed at most once. No new access starts until the
  core side has seen the abandoned request fall. A ``reg_req`` that is high
  at a rising edge of ``clk_reg`` while ``rst_reg_n`` is low must fall before
  the next access can start. One that is first high at the first rising edge
  after ``rst_reg_n`` rises is performed.
* does not disturb the core or the tile traffic.

No register access is performed while either domain is in reset.

Partition ports
---------------

Each partition registers every port at its edge. ``rst_n`` of a partition is
the top's synchronized core reset, already registered once at the top.

``dwe_lane`` (``u_lane0`` to ``u_lane3``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset (active low), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``cell_valid``
     - in
     - 1
     - a beat for this lane
   * - ``cell_beat``
     - in
     - 8
     - beat index, the record address
   * - ``cell_first``
     - in
     - 1
     - symbol 0 of the tile: start from zero accumulators
   * - ``cell_final``
     - in
     - 1
     - the tile's final pass: send the result
   * - ``cell_close``
     - in
     - 1
     - close marker of a failed tile; no cell, no record access
   * - ``cell_known``
     - in
     - 1
     - the symbol's data bit is known
   * - ``cell_bit``
     - in
     - 1
     - the known data bit (1 negates the cell)
   * - ``cell_i``, ``cell_q``
     - in
     - 8 each
     - scaled cell value
   * - ``res_valid``
     - out
     - 1
     - a final-pass result or a close marker
   * - ``res_close``
     - out
     - 1
     - the close marker
   * - ``res_beat``
     - out
     - 8
     - beat index
   * - ``res_metric``
     - out
     - 16
     - cell metric
   * - ``res_state``
     - out
     - 3
     - best state
   * - ``res_i``, ``res_q``
     - out
     - 16 each
     - best state's accumulators

``dwe_peak`` (``u_peak``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as for the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``res_valid``, ``res_close``
     - in
     - 4
     - lane ``j`` at bit ``j``; the four lanes run in step
   * - ``res_beat``
     - in
     - 8
     - from lane 0
   * - ``res_metric``
     - in
     - 64
     - lane ``j`` at bits ``16j+15:16j``
   * - ``res_state``
     - in
     - 12
     - lane ``j`` at bits ``3j+2:3j``
   * - ``res_i``, ``res_q``
     - in
     - 64 each
     - lane ``j`` at bits ``16j+15:16j``
   * - ``ctl_tile``, ``ctl_last``
     - in
     - 8 each
     - closing tile's identifier and last symbol
   * - ``ctl_satellite``
     - in
     - 5
     - closing tile's satellite
   * - ``ctl_failed``
     - in
     - 1
     - the closing tile failed
   * - ``ctl_error``
     - in
     - 3
     - {beat, symbol, tile} field mismatched
   * - ``ctl_error_symbol``, ``ctl_error_beat``
     - in
     - 8 each
     - expected symbol and beat at the error
   * - ``sts_done``
     - out
     - 1
     - one-cycle pulse: the summary beat was taken at the east port
   * - ``sts_failed``
     - out
     - 1
     - with ``sts_done``: the tile had failed
   * - ``eg_*``
     - as top
     -
     - the egress port

A lane's ``res_close`` is 0 whenever its ``res_valid`` is 0. The data
fields of ``res_*`` hold their last value while ``res_valid`` is 0.

``ctl_*`` are set by the top when a tile's first final-pass beat or its close
marker leaves the ingress, and hold at least until the edge after the summary
beat is taken at the east port. By the output rule they never change while a
summary is being built.
