Namangan-DWE plan
=================

Namangan-DWE is the assisted data-wipeoff snapshot combiner of a phone
location chip. It takes stored per-symbol correlograms of one tile of 1,024
code-Doppler cells, combines them coherently over up to 256 navigation
symbols (about five seconds of L1 C/A), and hands the metric map and a sorted
top-32 candidate list to the location hub. Symbols whose data bit the network
supplies are wiped off directly. For the others we keep ``STATES`` bit
hypotheses per cell and carry the better one forward, much like a Viterbi
decoder whose branch metric is a complex sum.

It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a two-level hierarchy:
the top ``dwe_top`` with ingress, sequencer, register port and aiding table,
four instances of the hardened lane ``dwe_lane``, and the hardened peak
partition ``dwe_peak``. The ports and registers are specified in
``doc/interface.rst``.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Macros
   * - ``dwe_top``
     - 1
     - ingress, aiding table, sequencer, register port front end, reset
       synchronizers, bus stations
     - 1 ``fakeram_256x64``
   * - ``dwe_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - lane input, record banks with bank tags, candidate sums, magnitude,
       compare-select, best-state tree, lane output
     - 4 ``fakeram_256x128`` each
   * - ``dwe_peak``
     - 1 (``u_peak``)
     - peak input, metric map, top-32 sorter, noise floor, egress buffer and
       readback, egress port
     - 4 ``fakeram7_256x32``

SRAMs, clock gates and synchronizers are used only through the wrappers
``dwe_sram_256x128``, ``dwe_sram_256x64``, ``dwe_sram_256x32``,
``dwe_clock_gate``, ``dwe_sync`` and ``dwe_reset_sync``.

Number formats
--------------

Ingress scaling
~~~~~~~~~~~~~~~

Each 16-bit signed input ``x`` is scaled by the tile's shift ``k`` (0 to 15)
with rounding to nearest, halves away from zero, and then saturated
symmetrically::

    k = 0:            r = x
    k > 0, x >= 0:    r = (x + 2^(k-1)) >> k
    k > 0, x <  0:    r = (x + 2^(k-1) - 1) >> k      (arithmetic shift)
    y = min(127, max(-127, r))

The rounding matters. A plain arithmetic shift rounds every value down, by
half an LSB on average, and over 256 coherently combined symbols that bias
builds up to 128 LSB in every cell. For example, with ``k`` = 4 the inputs +8
and -8 give +1 and -1 here, and 0 and -1 with a plain shift. The sum is
computed at 17 bits so that ``x`` = 32,767 with ``k`` = 1 does not wrap.

The symmetric limit keeps every sum inside 16 bits: after 256 symbols an
accumulator is at most 256 x 127 = 32,512 in size, so no accumulator
saturates.

Aiding
~~~~~~

For symbol ``s`` of a tile with satellite ``v``, the aiding word ``s`` gives
``known`` (bit ``2v+1``) and ``bit`` (bit ``2v``). With the tile's aiding
enable at 0, ``known`` is 0 for every symbol. A data bit of 0 keeps the cell
value and a bit of 1 negates it.

Hypothesis update
~~~~~~~~~~~~~~~~~

A lane keeps ``STATES`` = 2^m hypotheses per cell (m = 3 for 8 states). State
``t`` is indexed by the last m data bits, newest in bit 0. Each state holds a
signed 16-bit I and Q accumulator ``A[t]``.

For symbol ``n`` with the scaled value ``y`` = (``yi``, ``yq``):

* Branch. From state ``p`` with data bit ``d`` the new state is
  ``t = ((p << 1) | d) mod STATES``. The branch uses the bit ``e = known ?
  bit : d``, and its candidate sum is ``C = A[p] + y`` for ``e`` = 0 and
  ``C = A[p] - y`` for ``e`` = 1, each of I and Q in 16-bit two's
  complement. On a known symbol the masked branches therefore carry the aided
  sum.
* Previous accumulators. On symbol 0 of a tile every ``A[p]`` is taken as 0;
  the stored record is not read.
* Magnitude. ``M(C) = max(|Ci|, |Cq|) + (min(|Ci|, |Cq|) >> 1)``, unsigned,
  at most 48,768, so it fits 16 bits.
* Compare-select. State ``t`` has two predecessors, ``p0 = t >> 1`` (oldest
  bit 0) and ``p1 = (t >> 1) | (STATES/2)`` (oldest bit 1). The new ``A[t]``
  is the candidate from ``p1`` if its magnitude is strictly larger, else the
  one from ``p0``. The state's new magnitude ``N[t]`` is that candidate's.
* Best state. The cell's metric is the largest ``N[t]``; ties go to the lower
  ``t``. The best state is that ``t``, and ``res_i`` and ``res_q`` are its
  ``A[t]``.

The record of a cell is the ``STATES`` new accumulators, 32 bits each, state
``t`` at bits ``32t+31:32t`` with I low and Q high: 256 bits for 8 states,
split over two macros of 128 bits (states 0 to 3 in half 0, 4 to 7 in half
1).

Top-32 list
~~~~~~~~~~~

On the final pass each cell ``c = 4b + j`` offers the entry {valid = 1,
metric, cell = ``c``, best state}. The list keeps the 32 highest entries in
the order: valid bit, then larger metric, then lower cell index. No two cells
compare equal. The list and its threshold pipeline are cleared when a tile's
summary is taken and at reset, so each tile starts from an empty list.

Noise floor
~~~~~~~~~~~

The noise floor is the sum of the final-pass metrics, 26 bits, shifted right
by 10. For a completed tile that is the mean over its 1,024 cells, rounded
down.

Pipeline and latency
--------------------

Throughput is one beat (four cell-symbol updates) every cycle, so a symbol
pass takes 256 cycles and passes follow each other with no gap. Counted in
clock edges from the edge that takes a final-pass beat at the west port, the
egress port register loads its map beat at edge 14 and the east side takes it
at edge 15, against the required 17. A tile's first final-pass beat that the
output rule holds leaves the ingress at the edge after the one that takes the
pending summary, and its map beat is taken 15 edges after that take (revision
A: 18 edges, since its hold ends three edges later). A tile queued while no
tile ran reads its first aiding word before its first beat leaves the ingress,
no earlier than ``E+3``, ``E`` being the first edge at which ``ig_ready`` is
high for the tile, unless two beats were held while no tile ran. In a
one-symbol tile, beats taken at ``E`` and ``E+1`` therefore take 17 edges (16
if the first is taken at ``E+1``), a held first beat's map beat is taken at
the later of 15 edges after the summary's take and ``E+17``, and behind a beat
held while no tile ran the beat taken at ``E`` takes 18, a listed miss (the
interface's "Output rule").

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 0
     - ingress buffer (port register)
     - top
   * - 1
     - tag check, scaling, saturation, aiding select
     - top
   * - 2
     - west bus station
     - top
   * - 3
     - lane input register (bank tag looked up, read issued)
     - lane
   * - 4
     - macro captures address
     - lane
   * - 5
     - read data registered at the macro
     - lane
   * - 6
     - candidate sums
     - lane
   * - 7
     - magnitudes
     - lane
   * - 8
     - compare-select (record write issued)
     - lane
   * - 9
     - best-state tree
     - lane
   * - 10
     - lane output register
     - lane
   * - 11
     - east bus station
     - top
   * - 12
     - peak input register
     - peak
   * - 13
     - map write issued, egress buffer
     - peak
   * - 14
     - egress port register
     - peak
   * - 15
     - taken at the east port
     - outside

Two cycles stay in reserve for stations that placement may ask for, except at
the start of a one-symbol tile queued while no tile ran, which already takes 17
edges (18 behind a held beat), so a station would exceed the limit there.

Record banks
~~~~~~~~~~~~

Each lane reads one record and writes one every cycle, and each macro has a
single port. The two banks (two macros each) are chosen by a bank tag flop
for each of the 256 record addresses. A read goes to the bank that the tag
names. A write goes to the bank that the same cycle's read does not use (bank
0 when there is no read) and sets the tag to that bank. A record is read at
edge 3 and its replacement written at edge 8, and the next read of that
address comes at least 250 cycles later, so the scheme holds with ingress
bubbles too. No macro sees two accesses in one cycle, which the testbench
asserts. A tile's first symbol reads nothing and writes every address, which
also sets the tags. A fixed ping-pong by symbol parity would not do: at a
pass boundary the last writes of symbol ``n`` and the first reads of symbol
``n+1`` need one bank for about five cycles.

Top-32 sorter
~~~~~~~~~~~~~

The four candidates of a beat are sorted among themselves and compared with
the list's 32nd entry of a few cycles earlier. Within a tile that threshold
only rises, so a candidate below it can be dropped early; the threshold
pipeline is cleared with the list. The loop then merges the four sorted
candidates into the 32-entry list in one cycle: each entry takes itself, one
of its four upper neighbours or one of the candidates, selected by the
comparisons of every entry with every candidate. This is the one loop that
cannot be pipelined.

Egress buffer and readback
~~~~~~~~~~~~~~~~~~~~~~~~~~

While the east side keeps up, map beats go straight from the lanes through an
8-beat egress buffer to the port. Each final-pass beat is also written to the
map (one ``fakeram7_256x32`` per lane, address ``b``). When a map beat finds
the buffer full it is not queued, and the rest of the tile's map is read back
from the macros in address order, starting with that beat. A readback read
needs a cycle without a map write, since the macros have one port, and it
reads only an address that this final pass has already written (the readback
address is compared with the map write count). Without that rule an ingress
gap during a stalled final pass would let readback overtake the writes and
send the previous tile's map. After the map come the 8 list beats, once the
last candidates have passed the sorter, and then the summary.

A failed tile's close marker arrives behind its last good beat, so the map
beats before it are sent (from the buffer or by readback), then the failed
summary, with no list.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (10 ns in shift)
     - all datapath, both partitions
   * - ``clk_reg``
     - 10 ns
     - register port front end

The two clocks are asynchronous. The register request level crosses into
``clk`` through a two-flop synchronizer, with address, direction and data held
in ``clk_reg`` registers that do not change while it is high (a qualified
crossing). The acknowledge level returns through a two-flop synchronizer, and
the read data is held in a ``clk`` register that does not change while the
acknowledge is high.

Each reset is synchronized by ``dwe_reset_sync`` (two flops) and used as a
synchronous reset. The core reset is registered once more at the top and again
at each partition input, then fans out. ``dwe_clock_gate`` ORs its domain's
reset into the enable, so that a synchronous reset reaches flops behind a
closed gate. The request synchronizer is not on the core reset: it always
follows the real request, so a core reset can neither fake a fallen request
(which would clear a finished read's data) nor replay an access. The core
side's acknowledge and read-data holding registers are cleared only after the
request has fallen.

The minimum ``rst_n`` low time of 16 ``clk`` cycles covers the synchronizer
(2), the top and partition reset registers (2), the clock gate latch (1) and
the first cycle in which every flop sees the reset, with margin for the
ingress buffer's ready register. ``rst_reg_n`` needs 8 ``clk_reg`` cycles:
synchronizer (2), front end (1) and margin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 1.0 ns, ``clk_reg`` 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1

Every flop is a scan flop (``SDFH*``, which has QN only, so chains invert).
Clock gates are ``ICGx1`` behind ``dwe_clock_gate``, with the test enable on
``scan_en``. Chains never mix ``clk`` and ``clk_reg`` flops and never end on a
synchronizer's first stage. Each partition has four chains on ``scan_in[3:0]``
and ``scan_out[3:0]``, and the top brings every chain to its own top-level
port pair.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Use
   * - record banks
     - ``fakeram_256x128``
     - 16.72 x 84
     - 16 (4 per lane)
     - two banks of two macros, 256 records of 256 bits
   * - metric map
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 4 (peak)
     - 1,024 x 32-bit map, one macro per lane
   * - aiding table
     - ``fakeram_256x64``
     - 16.72 x 42
     - 1 (top)
     - 256 symbols x 32 satellites x 2 bits

All three have one read-write port, 218 ps access, 50 ps setup and hold and a
typical-only Liberty view. The platform's simulation models OR a write into
the old word and drive X on a cycle without ``ce_in``, so the project carries
its own models (``tb/models``), in which a write replaces the word and a read
returns the word in the next cycle. Every macro output is registered in the
cycle after its read. Timing through the macros carries a 10% derate for the
typical-only views, and every figure that rests on them is an estimate.

Floorplan and clocking
----------------------

The die is 356.4 x 236.6 um, 1.51 times as wide as tall. The lanes stand in
two rows of two around a horizontal bus spine, lanes 2 and 3 mirrored so that
every lane's pins face the spine, the peak fills a strip along the east edge
and the top's logic and the aiding table a strip along the west edge. Ingress
enters on the west edge and egress leaves on the east edge. The derivation of
every size, channel and macro position is in ``doc/floorplan.rst``, and the
partition port budgets with their one rebudget are in ``doc/budgets.rst``.

``clk`` is distributed by one tree from the die centre. Each partition pin
gets a branch of its own, the four lane pins are balanced to the one latency
that the lane constraints assume, and the top's own registers are delayed to
the mean arrival at the partitions' registers, so that every port path is
timed between registers of nearly the same clock arrival. Inside each
partition the SRAM clock pins hang on the register tree. ``clk_reg`` clocks
only the register port front end and has a tree of its own.

RTL freeze
----------

The RTL was frozen at commit ``d030192``. A later RTL change needs a reason
from a report, a review or a failing test, and goes through the same review
as the plan. Two changes have been made since:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``61e5b98``
     - The peak's egress port register loads through its own select instead
       of a clock gate.
     - Sign-off run ``signoff-31`` timed ``eg_ready`` into the port clock
       gate's enable 26.4 ps short at SS, since the gate's enable setup adds
       to the 570 ps port budget. The top bench and the peak's mutants pass
       on the change.
   * - ``d626507``
     - The register front end also abandons a request that stays high for
       two cycles of its synchronized reset.
     - The held-request check in ``resetwindow`` failed: a request that was
       high at a rising edge of ``clk_reg`` while ``rst_reg_n`` was low, and
       held after the reset, was performed and acknowledged while ``reg_req``
       was still high, which the interface forbids ("Resets"). All top runs
       pass in both simulators on the change.

Sizing
------

``STATES`` is the sizing parameter. Only 4 and 8 are legal, since a state is
a whole-symbol bit history, and throughput is the same for both. At the
first synthesis (``runs/first_synthesis.rst``) the lane came to 11,515 cells
with 8 states and 6,604 with 4, against a planned 21,000. Eight states is the
nearer, so the lane is built with ``STATES`` = 8. The peak came to 12,796
cells (planned 22,000) and the top's own logic to 4,239 (planned 10,000).
The plan's counts were estimates, and the design is neither padded nor cut to
meet them. The floorplan (``doc/floorplan.rst``) and the port budgets
(``doc/budgets.rst``) are derived from these counts.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1% inside each partition, from its M5 power pins, and 2% in
the top's grid, from the bumps to the partition pins. The top's grid must
carry the partitions' current as well as its own. In the top's IR-drop run
each hardened partition therefore counts with the power of its own sign-off
run, which is measured on the top-level workload for that instance, and the
macros count with their estimated power (2.5 mW for each ``fakeram_256x128``,
1.2 mW for each ``fakeram7_256x32`` and for the ``fakeram_256x64``). A top
run in which a partition carries no power fails.

1.1 GHz grade
-------------

The grade is a full-mask build of every level at a core period of 909 ps
(1.1 GHz) at SS, 0.63 V, 100 C. Every other target of the specification
stays as it is: 30 ps setup and 8 ps hold uncertainty, 5% OCV, the port
budgets at the die edge in ns, scan shift and ``clk_reg`` at 100 MHz, the
IR-drop shares, the layers, the cell ceilings, throughput, latency and the
outline. Its sources are revision B's, the frozen RTL with the patches of
``eco/revb`` as ``make eco-src`` writes them, and its top bench is revision
B's. No RTL changes for the grade. A path that can't close without one is
listed in ``signoff/pending`` with its figure and cause after three
different, well-founded attempts, and the RTL change waits for a later
revision.

The grade is a flow variant. ``make GRADE=1100`` builds it in
``build/g1100`` and sets ``DWE_GRADE`` to 1100, which the constraints read
for the grade's period and budgets, and which each level's flow settings read
for the grade's own file (``flow/grade_1100.mk``). Without ``GRADE`` the
constraints give release 1.3's figures, so revisions A and B build exactly
as before. The grade shares with release 1.3 the floorplan method, which
sizes every level from its netlists (``doc/floorplan.rst``), the pin and
macro plans, the power grids, the clock plan with its assumed partition
latencies (185 ps at the lanes, 225 ps at the peak), the hold margins, the
tree's skew bound and the spare cells. Its sign-off
configurations are ``dwe_lane_1100``, ``dwe_peak_1100`` and
``dwe_top_1100``.

.. image:: images/dwe_top_1100_route.png
   :width: 600

The picture shows the grade's routed top as release 1.8 laid it out again
with revision B's output rule (``signoff-95``).

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

The period loses 91 ps. Release 1.3's figures below (``signoff-45`` to
``signoff-48`` and the flat run of revision B in the same build) show where
that lands. A figure at 909 ps is the release figure less 91 ps, before any
repair.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3 (ps)
     - At 909 ps (ps)
     - Closed by
   * - West inputs (``ig_*``) to the ingress registers, 400 ps outside
     - 210.0 flat
     - 119.0 of the 509 inside the die
     - nothing needed
   * - ``eg_ready`` to the peak's egress port register, 500 ps outside
     - 55.1 flat
     - -35.9 of the 409 inside the die
     - the peak's repair, against a budget of 600 ps (below)
   * - The peak's egress port register to ``eg_*``, 500 ps outside
     - 144.9 (top), 140.3 (peak at 570 ps)
     - 53.9 (top), 19.3 (peak at 600 ps)
     - nothing needed
   * - Lane record register (after the SRAM read) into the state sums
     - 97.4 (lane)
     - 6.4
     - the grade's synthesis and repair
   * - Lane adder cone, ``u_sums.cand`` to ``u_magnitude.metric``
     - 52.8 (lane)
     - -38.2
     - the grade's synthesis, and a repair that keeps the cone's SLVT cells
   * - Peak sorted candidates into the list, ``u_sort.sorted_metric`` to
       ``u_list``
     - 91.0 (peak)
     - 0.0
     - the grade's synthesis and repair
   * - Peak insertion loop, ``u_list.entry_metric`` to ``u_list.entry_cell``
     - 113.4 (peak)
     - 22.4
     - nothing needed
   * - Peak noise floor, the 26-bit accumulator ``u_noise.total`` and
       ``in_valid`` into ``u_noise.pair_low``
     - 85.2 and 89.9 (peak)
     - -5.8 and -1.1
     - the grade's synthesis and repair
   * - SRAM read into its register, peak's map
     - 707.5 (peak)
     - 616.5
     - nothing needed
   * - SRAM read into the lane's record register, direct and through the
       bank select (``fetch_read``)
     - 606.1 and 406.4 (lane)
     - 515.1 and 315.4
     - nothing needed

An SRAM read takes 218 ps at the typical-only view, 240 ps with the 10% late
derate, and every macro output is registered in the next stage, so the read
itself has over 500 ps to spare at the lanes and 600 ps at the peak. The paths that follow the read register
bind: the 256-bit record fans out into the 16 sums of the state update and
the magnitude, which is the lane's adder cone above. ``eg_ready`` no longer
reaches a clock gate's enable: since commit ``61e5b98`` the egress port
register loads through its own select, so the enable setup that cost 26.4 ps
at 1.0 GHz is gone, and the path ends at the register's data input through
the select of its 133 bits.

Hold does not depend on the period. The trees, the hold margins and the
uncertainty are release 1.3's, so hold at FF is expected near release
1.3's figures (lane +6.3 ps, top +5.4 ps). Scan shift runs at 10 ns and is
unaffected. In ``func`` the scan ports take half the period at a partition
(454 ps) and 40% at the top (363 ps), which release 1.3 met with at least
155 ps flat.

Partition budgets
~~~~~~~~~~~~~~~~~

The first sets split the flat slack at 909 ps evenly between the two sides
at the worst instance, as the release's rebudget did (``doc/budgets.rst``),
and round the budget down to 10 ps. At 909 ps a budget left unchanged gives
the partition's side all 91 ps of the loss. The top's side of each group is
taken from release 1.3 as it stands.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.3 budget (ps)
     - Flat (ps)
     - Partition side (ps)
     - Flat at 909 ps (ps)
     - Grade budget (ps)
   * - lane ``cell_*``, ``rst_n`` in
     - 530
     - 556.1 (``u_lane3``)
     - 278.7
     - 465.1
     - 480
   * - lane ``res_*`` out
     - 600
     - 352.5 (``u_lane0``)
     - 166.2
     - 261.5
     - 540
   * - peak ``res_*`` in
     - 570
     - 452.1
     - 200.3
     - 361.1
     - 490
   * - peak ``ctl_*``, ``rst_n`` in
     - 600
     - 303.5
     - 182.2
     - 212.5
     - 580
   * - peak ``sts_*`` out
     - 580
     - 345.0
     - 233.7
     - 254.0
     - 590
   * - peak ``eg_*``, both ways
     - 570
     - 55.1
     - 77.6 (in), 140.3 (out)
     - -35.9
     - 600

For example, the lane inputs have 465.1 ps flat at 909 ps, so each side
should keep 232.6 ps. The lane's side would have 187.7 ps on the old budget,
so the budget drops by 44.9 ps, to 485.1 ps, and we write 480.

The egress group can't be split, since the specification fixes the top's
outside share at 500 ps. At release 1.3 the top's side of ``eg_ready`` (its
port buffer, the wire to the peak pin and the offset between the two levels'
mean clock arrivals) took 92.5 ps, 22.5 ps more than the 70 ps that the
budget of 570 ps left it: the flat slack is 55.1 ps where the peak alone
reads 77.6 ps. The grade's budget of 600 ps gives the top's side what it
took, and the peak must find the rest. Its side of ``eg_ready`` reads
77.6 - 91 - 30 = -43.4 ps before repair, and its outputs 19.3 ps.

These sets are rebudgeted at most once, after the grade's first flat run
with extracted parasitics across both levels. ``doc/budgets.rst`` keeps the
sets before and after, with the flat slack at every port group of every
instance (section "1.1 GHz grade").

The top's IR drop stays open in the grade as in release 1.3. Sign-off's
drop with each partition's current at one row of its pins reads about 4.8%
and 6.8% against the top's 2%, a fault of the way the command loads the
partitions, and the grade's power is about 10% higher at the faster clock.
The grade's top can therefore reach OPEN at best, on its own ``tool:`` rows
in ``signoff/pending``, with ``make check-partition-ir`` on the grade's
layout standing in.

Derivative M256
---------------

The derivative M256 is a full-mask build of revision B's function at
1.0 GHz in which each lane's two record banks sit on one
``fakeram7_256x256`` macro each, in place of two ``fakeram_256x128``. The
chip then has 13 macros: two in each lane, the peak's four ``fakeram7_256x32``
and the aiding table. Ports, registers, ``ID``, the benches, the 1.0 GHz
clock and every other target stay as in release 1.3. Its configurations are
``dwe_lane_m256`` and ``dwe_top_m256``. The peak is release 1.3's hardened
``dwe_peak``, reused as it is with its layout, views and sign-off run.

Record bank on one macro
~~~~~~~~~~~~~~~~~~~~~~~~

A bank holds 256 records of eight 32-bit accumulators, 256 bits a record, so
one 256x256 macro holds a whole bank with the record address as its word
address. The bank scheme of section "Record banks" is unchanged: the bank tag
flops, the read to the tagged bank, the write to the other bank, one access a
macro a cycle. Each macro takes the bank's enable, write strobe and address,
as both 256x128 macros of a bank did, and the write data is the full record
(``write_data[7:0]``), where each 256x128 took four accumulators. The read
data of each macro is the full record, selected by ``fetch_bank`` into the
record register at edge 5 as before.

The RTL change is confined to ``dwe_lane_records``: ``MACROS`` becomes
``STATES / 8`` and the macro wrapper ``dwe_sram_256x256`` takes the place of
``dwe_sram_256x128``. The derivative is built at 8 states only, since a
4-state lane would leave half of each 256x256 unused, and elaboration stops
unless a bank's macros hold the whole record (review row M1). ``make
m256-states`` checks that the lane elaborates at 8 states and stops at 4.
The tags, the bank select, the assertions, the record
register and every other module are revision B's. The derivative's sources
are revision B's with the patches of ``eco/m256`` applied, as
``make m256-src`` writes them to ``build/eco/m256/src``, so the derivative
leaves the frozen RTL, revision B's patches and the builds of revisions A
and B and the grade untouched. The macro's simulation model
(``tb/models/fakeram7_256x256.sv``) is written from the kit's Liberty and
LEF like the other models: a write replaces the word, and a read returns the
word in the next cycle and holds it until the next enabled cycle.

The 256x256 has the 256x128's Liberty arcs: 218 ps access, 50 ps setup and
hold, a typical view alone. It is 33.25 x 84 um, a little narrower than two 256x128
side by side (33.44 um), and every pin is on its west edge on M4 (in R0). From the bottom up,
``rd_out`` runs over 0.05 to 36.8 um and ``wd_in`` over 39.7 to 76.5 um, each
bit 0.144 um from the next, and ``addr_in``, ``we_in``, ``ce_in`` and ``clk``
sit above 79 um. A bank's 512 data pins thus leave one 77 um stretch of one
edge at three M4 tracks a pin, twice the 256x128's density (0.288 um). M1 to
M4 are blocked over the whole macro, so every data wire leaves along M4 or
drops to M2 and M3 next to the edge. The lane routes on M2 to M5.

Lane floorplan
~~~~~~~~~~~~~~

The data flow sets the order. Cells come in at the north edge, the state
update forms the record, which is written into both banks (the same
``write_data`` goes to either macro), and the record read from one bank goes
through the bank select into the record register and fans out into the 16
sums and the magnitude, whose result leaves at the north edge for the peak.
Both banks' pins therefore face one logic region between them: bank 0 stands
at the core's west end mirrored (``MY``, pins east) and bank 1 at its east
end (``R0``, pins west), at the same height, as release 1.3's pairs did.
Release 1.3 had two regions of 32.8 um, each between the two banks' copies
of one half of the record, paired by their write data, so a read bit's two
wires met over 17 um at the median (half-perimeter). The derivative has one
region of 66.1 um between the banks, so a read net is about twice as long,
33 um at the median and 51 um at most on the first routed lane. The read
still reaches the record register with over 600 ps to spare.

The logic region's lower 37 um holds the read side: the select and the
record register stand between the two ``rd_out`` columns, and the sums and
magnitude above and beside them. Its upper part holds the write side, the
state update and the write-data registers between the two ``wd_in``
columns. Every ``rd_out`` bit of bank 0 lies at the height of the same bit of
bank 1, so a bit's two wires and its select cell share one M4 track and
cross no other read bit. The macros stand 40% of the free height from the
south core edge, which leaves 14.4 um north of them for the port logic and
9.6 um south.

The lane's outline comes from the same rule as release 1.3's (52% of the
core at the first synthesis), with the height fixed by the reused peak: the
peak's outline is 2 x lane height + spine, so the lane keeps release 1.3's
110.16 um, and its width follows from its area. The floorplan run read
11,549 cells and 7,425.6 um2 (1,839.6 um2 of cells after the scan swap and
5,586.0 um2 of macros), which makes the lane 135.216 x 110.16 um against
release 1.3's 135.648 x 110.16 um. The lane's
pins stay on the north edge over the logic region, cells over its west
third, clock, reset and scan over the middle, results over its east third,
in release 1.3's west-to-east order.

Top floorplan
~~~~~~~~~~~~~

The top is release 1.3's plan around the new lane and the reused peak: four
lanes in two rows on the spine, lanes 2 and 3 mirrored, the peak along the
east edge, the aiding table and the top's logic in the west strip, the same
4.32 um channels and 11.952 um spine. The die is 355.536 x 236.592 um
(84,117 um2, 1.50 : 1) against release 1.3's 356.4 x 236.592 um (84,321 um2),
under the ceiling of 85,000 um2. The top's RTL is revision B's, so its own
logic, pins, grid and clock plan are release 1.3's, with one change. The
derivative's lane tree is about 55 ps shorter than release 1.3's: on the
first routed lane its port registers sat at a mean of 357.5 ps at SS with
185 ps at the pin, against 413.3 ps in release 1.3's lane and 417.8 ps in
the peak (review row M2). The lane's constraints therefore assume 240 ps at
its pins, and the top's tree pads each lane branch to it, so that the lane
registers sit within a few picoseconds of the peak's again, as in release
1.3. The peak keeps its 225 ps.

.. image:: images/dwe_top_m256_route.png
   :width: 600

The picture is the derivative's routed top around release 1.3's peak, as
release 1.8 laid it out again with revision B's output rule (``signoff-97``).

Lane budgets
~~~~~~~~~~~~

The first set is release 1.3's lane set: cells in at 530 ps, results out at
600 ps, scan at half the period, with the clock source latency of 185 ps.
The ports see the same logic as in release 1.3, since the macro change sits
between the lane's own registers. The set is rebudgeted at most once, after
the derivative's first flat run with extracted parasitics across both
levels, and ``doc/budgets.rst`` keeps both sets and the flat slack at every
lane port of every instance at SS and FF.

Release 1.3's lane timed the read into the record register at 606.1 ps
slack directly and 406.4 ps through the bank select (``fetch_read``), and
the record register into the sums at 97.4 ps. The longer read wires cost a
few tens of picoseconds out of that margin. The lane's binding path stays
the adder cone (``u_sums.cand`` to ``u_magnitude.metric``), as in release
1.3. What moves is the write side (review row M4): each write-data bit now
runs to both macros, 70 um at the median against 42 um, and both macro
clocks hang on one net, so hold at the macros' ``wd_in`` pins at FF is
thinner than in release 1.3 (+9.1 ps at worst on the first routed lane,
against +18.1 ps). Hold repair keeps its 8 ps margin there, and flat timing
reads those pins at FF. The derivative's run record compares the read and
write paths with release 1.3's lane, as ``make record-paths`` times them at
SS and FF.

Power and IR drop
~~~~~~~~~~~~~~~~~

Each 256x256 counts 5.0 mW, the two 256x128 macros that it replaces, as the
specification estimates. Sign-off adds each macro's Liberty power to that
estimate, and the 256x256's Liberty carries the 256x128's clock energy and
leakage, about 2.8 mW a macro in the workload (review row M3). As sign-off
counts it, a lane's macros thus take about 15.9 mW against release 1.3's
21.4 mW, and the derivative's chip power reads about 25 mW lower than
release 1.3's 150.28 mW for that reason alone. The comparison is made both
ways: as sign-off reads it, and with the 2.8 mW of Liberty power that each
replaced 256x128 carried added back, which must also come no higher than
150.28 mW. The lane's grid crosses each macro with six or seven M5 VDD
straps, joined to its M4 pins by over 600 cuts, and the lane's own drop (1%)
is checked at its sign-off. The top's drop stays open on its ``tool:`` rows
as in release 1.3, with ``make check-partition-ir`` on the derivative's
layout standing in.

Flow variant
~~~~~~~~~~~~

The derivative is a flow variant like the grade. ``make GRADE=m256`` builds
it in ``build/gm256`` from ``build/eco/m256/src`` with ``DWE_GRADE`` set to
``m256``, which the lane's and the top's constraints read for its budgets.
Its settings are in ``flow/grade_m256.mk`` alone: the lane reads the
256x256's LEF and Liberty and its own pin script, and the top reads the
derivative's lane views and release 1.3's peak views and GDS from
``build/flow``, so release 1.3 must be built first. The floorplan script
sizes the lane and top from their netlists and takes the peak's outline and
contents from release 1.3's floorplan (``--reuse-peak``). Everything else is
release 1.3's: the uncertainty, derates, hold margins, the input hold margin,
the tree's skew bound, the SRAM clock attach, the grid, the spare cells and
the repair settings. ``make GRADE=m256 settings-diff`` lists the flow's
settings against release 1.3's.

The SRAM derate covers the new macro in every constraint set that times it:
the lane's, and the top's when the chip is timed flat. Each set lists the
typical-only macros that it derates, and a session stops on a macro instance
of any master outside its list, so a new macro can't be timed without the
derate.

Wide derivative
---------------

The wide derivative is a full-mask build of revision B's function at
1.0 GHz with release 1.3's 21 macros, for a chip slot 1.9 to 2.1 times as
wide as tall and at most 85,000 um2. The edges keep their neighbours:
correlogram ingress on the west, egress on the east, the register port on
the north. Ports, registers, ``ID``, the benches, the clocks and every other
target stay as in release 1.3. Every level is hardened again, and the
configurations are ``dwe_lane_wide``, ``dwe_peak_wide`` and
``dwe_top_wide``.

Arrangement
~~~~~~~~~~~

Data crosses the die once, west to east. The ingress and the sequencer sit
in the west strip, every cell beat is broadcast to all four lanes, each lane
sends its results to the peak, and the peak's egress leaves on the east
edge. So the order west to east is always strip, lanes, peak, and what we
can choose is how the lanes stand.

The first floorplan kept release 1.3's order, two rows of two lanes on a
horizontal spine with the peak as a column on the east. Solved for 2 : 1 by
the floorplan script, it gave lanes of 157.248 x 95.04 um and a peak of
38.448 x 201.96 um on a die of 404.352 x 206.352 um (83,440 um2, 1.96 : 1).
Its lanes failed at placement. A lane's four 84 um macros stand in one row,
and the middle two stand back to back, so every wire between the two record
halves (the trellis shuffle, the record register into the sums) has to pass
north or south of that 34 um wall on M2 or M4. Release 1.3's lane leaves
26 um of height for those wires (14.4 um north of the macros and 9.6 um
south, beyond their edges), the 95 um lane only 11 um. Placement read 3,399
tracks of global-route overflow, all over the wall, against release 1.3's
4. With cells kept out of the strips over the wall, the same lane read 4,206
tracks, so the crossing wires alone exceed the strips. A taller lane brings
the die under 1.9 : 1 (97.2 um gives 1.89 : 1).

We therefore compared a second arrangement at placement: the four lanes in
one row, each about twice as tall, with a bus strip along their north edges
and the peak as a column on the east. In a tall lane the two record halves
stand one above the other, each half's two macros facing one logic region
that runs the lane's full height, so no macro separates the halves. The
floorplan script sizes this arrangement from the same netlists with
``--aspect 2.0 --arrangement row``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Two rows (first floorplan)
     - One row (chosen)
   * - Die (um)
     - 356.4 x 236.592
     - 404.352 x 206.352
     - 411.696 x 204.66
   * - Area (um2), aspect
     - 84,321, 1.51
     - 83,440, 1.96
     - 84,258, 2.01
   * - Lane (um)
     - 135.648 x 110.16
     - 157.248 x 95.04
     - 78.192 x 192.24
   * - Peak (um)
     - 33.696 x 232.2
     - 38.448 x 201.96
     - 38.88 x 200.34
   * - Lane placed setup at SS (ps)
     - +21.7
     - +44.6
     - +70.7
   * - Lane placed overflow (tracks)
     - 4
     - 3,399
     - 6
   * - Peak placed setup at SS (ps)
     - +51.5
     - +28.3
     - +69.7
   * - Peak placed overflow (tracks)
     - 7
     - 7
     - 2

The one-row die needs a narrower strip than the spine: with a spine of
11.952 um the one-row die came to about 85,500 um2. The bus strip is 8.1 um
(5.94 um of rows between the cuts along the lanes), which puts the die at
84,258 um2.

Lane floorplan
~~~~~~~~~~~~~~

The lane is 78.192 x 192.24 um. Each record half keeps release 1.3's pair:
bank 0 at the core's west edge mirrored (``MY``, pins east) and bank 1 at
its east edge (``R0``, pins west), facing a logic region of 42.14 um between
them (32.8 um in release 1.3). Half 0 stands in the south row at
y = 9.696 um and half 1 in the north row at y = 94.176 um, 0.48 um above it.
That leaves 8.6 um of core south of the macros and 13.0 um north of them,
the larger share on the pin side, where the input register, the bank tags
and the output register go. The macro halos (2.16 um in x, 1.08 um in y) are
release 1.3's.

Every macro keeps its read data at the bottom of its pin edge and its
address and control pins at the top, so half 0's ``rd_out`` pins lie at
y = 9.8 to 46.3 um and half 1's at 94.2 to 130.8 um, 48 um apart, with half
0's write data and address between them (review row W3). The placer spreads
the record register and the sums over the middle of the region, between the
two read columns. A read net is 21 to 22 um at the median and 35.2 um at
most, against 17.0 um in release 1.3, and each bank's address, which drives
both halves, runs about 101 um. The read keeps +716 ps into the record
register at SS and the address +154 ps at the macros, so the orientations
stay ``MY`` and ``R0``.

The macro inputs meet hold without buffers. As in release 1.3, each record
macro's clock is taken three levels above its leaf (``SRAM_CLOCK_LEAD``), so
the macros are clocked 102 to 128 ps ahead of the lane's registers at SS and
their inputs keep +45.8 ps of hold at FF.

All pins stay on the north edge, which faces the bus strip: the cell inputs
over the west third of the region, clock, reset and scan over the middle
third and the results over the east third (``flow/dwe_lane/pins_wide.tcl``).
The floorplan read 11,564 cells and 7,460 um2 (1,842 um2 of cells after the
scan swap and 5,618 um2 of macros) and sized the core at 51.9%.

Peak floorplan
~~~~~~~~~~~~~~

The peak keeps release 1.3's plan at the new height: its four map macros
in two columns at the south end, pins facing each other across the pocket,
the result pins at the middle of the west edge, the control pins above them
and the egress pins on the east edge across from them. It is 38.88 x
200.34 um at 51.4%, against release 1.3's 33.696 x 232.2 um.

Top floorplan
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance or region
     - x (um)
     - y (um)
     - Size (um)
   * - west strip
     - 2.16
     - 2.16
     - 29.808 wide
   * - ``u_lane0`` to ``u_lane3`` (``R0``)
     - 36.288, 118.8, 201.312, 283.824
     - 2.16
     - 78.192 x 192.24
   * - bus strip
     - 36.288
     - 194.4
     - 8.1 high
   * - ``u_peak`` (``R0``)
     - 366.336
     - 2.16
     - 38.88 x 200.34
   * - aiding table
     - 15.228
     - 160.464
     - 16.72 x 42

The channels west of lane 0, between the lanes and west of the peak are
4.32 um, and the east strip is 4.32 um, so the widest plain channel is the
8.1 um bus strip. The top's own rows lie in the west strip and the bus
strip.

The register port stays above the west strip, and the clocks and resets
come in above the channel between lanes 1 and 2. The scan ports move from
the south edge to the north edge, over the lanes and the peak. The south
edge has no top rows east of the west strip, and on the first top placement
a chain from the peak's pins to a south port had to run up to the bus strip,
along it and down the west strip: the peak's chains missed their 400 ps
output budget by up to 294 ps. On the north edge every chain's port lies
next to its partition's pins (placed top at +177.4 ps worst).

.. image:: images/dwe_top_wide_route.png
   :width: 600

The picture is the derivative's routed top as release 1.8 laid it out again
with revision B's output rule (``signoff-100``).

Buses and latency
~~~~~~~~~~~~~~~~~

Both buses run in the bus strip and above the lanes on M6, where the lanes
have no shapes, and the results come down to the peak's west edge on M7
over lane 3. The strip has 168 M4 and 126 M6 tracks, and each lane has
about 3,000 M6 tracks over it, against 29 ingress bits a lane, 220 result
bits into the east station and as many on to the peak, and 43 control and
status bits. The top's global route had no overflow, and its tightest gcell
(88% of what detailed routing can fill) lies in the strip at the east end,
where the results turn down to the peak.

The placer put the west station's copy for lane 0 in the west strip and
the copies for lanes 1 to 3 in the bus strip beside their lanes. Every hop
still fits one cycle with the stations where they are, so no station is
added and the latency stays at 15 cycles. The lengths are measured between
each hop's ends on the first routed top, and the slacks come from flat timing at
SS on the release 1.8 build's layouts, whose top was laid out again with
revision B's output rule, beside release 1.3's in the same build
(``runs/wide_closure.rst``, "Partition budgets", section "Wide derivative").

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um)
     - Flat setup at SS (ps)
     - Release 1.3 (ps)
   * - ingress port register to the west station's copy for lane 3
     - 265
     - +531.9 (first routed top)
     -
   * - west station copy into lane 3's ``cell_*``
     - 191
     - +593.9
     - +556.1 (``u_lane3``)
   * - lane 0's ``res_*`` to the east station
     - 246 (302 to its clock gate enable)
     - +380.3
     - +352.5 (``u_lane0``)
   * - east station into the peak's ``res_*``
     - 342
     - +366.5
     - +452.1
   * - sequencer into the peak's ``ctl_*``
     - 497
     - +212.6
     - +303.8
   * - peak's ``sts_*`` to the sequencer
     - 606
     - +292.9
     - +344.9
   * - ``eg_ready`` into the peak, ``eg_*`` out
     - 10
     - +55.8
     - +52.8

Clock tree
~~~~~~~~~~

With one row the die centre lies inside lane 2, so the clock root moves to
the middle of the bus strip, at (205.848, 198.45) um, 17 um east of the
``clk`` port, which stands over lane 1 beside the channel between lanes 1
and 2. Each partition's branch runs from there to its pin (Manhattan
distance): 35 um to lane 2, 55 um to lane 1, 118 um to lane 3, 138 um to
lane 0 and 233 um to the peak's pin on its west edge, 161 um of it along
the strip. Every branch is
shorter than the latency that the partitions assume, 185 ps at the lanes and
225 ps at the peak at SS, so the tree pads each branch to it as in release
1.3, and the latency stage sets the pads again on the routed top. Branches
get a repeater every 60 um on the strip (``CLOCK_BRANCH_STEP``): a single
233 um wire keeps its delay at FF while every cell's shrinks, and the first
routed top had the peak's pin 20 ps later at FF, against the lanes, than
release 1.3 (review row W1).

The top's registers are delayed to the partitions' registers. The latency
stage aims them at each partition's pin latency plus its view's latest clock
tree path, as the tree's first build does (``LATENCY_VIEW_INSERTION``). The
tall lane clocks its record macros 102 to 128 ps ahead of its registers, so
the middle of its view's earliest and latest paths, which release 1.3 uses,
lies 68 ps under the registers' mean insertion of 211 ps, and on the first
routed top it put the top's registers about 50 ps ahead of every
partition's. With the latest path the top's registers sit at 409.1 ps
against a target of 406.2 ps on the release 1.8 top. On its signed-off top
(``make check-clocks GRADE=wide``) the lane pins read 184.8 to 191.8 ps and
the peak's 227.0 ps at SS, and 108.1 to 115.1 ps and 140.0 ps at FF
(release 1.3: 105.7 to 111.9 ps and 139.3 ps).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grids are release 1.3's at every level: rails on M1 and M2 and straps
on M5 in the partitions, the M8 and M9 mesh over the top. The bumps keep
release 1.3's pattern, a 50 um checkerboard of 16 um pads centred on the
die, with each bump feeding the M9 straps of its rail under its pad at three
points. ``flow/bumps.py`` writes each top's list from its floorplan, and
``make bumps-check`` holds every top's configuration to it. On the wide die
that gives 32 bumps, 16 a rail, and 66 source points for each rail. The IR
budget is release 1.3's: 1% inside each partition and 2% in the top.

A tall lane has 14 M5 straps a rail against release 1.3's 25, so each strap
carries 3.09 mA against 1.78 mA, and the lane's own drop is 0.32% at worst
(release 1.3: 0.38%). Sign-off's top drop reads 5.59% (VDD) and 6.39% (VSS)
at ``u_peak`` (review row W2). It loads each partition's whole current at
the centre row of its M5 pins, as on every top so far, and on the wide die
the peak's centre row (y = 102.33 um) lies midway between two bump rows,
where release 1.3's lay under a VDD bump (4.80%). The two rows stay open in
``signoff/pending`` with a ``tool:`` reason, and ``make check-partition-ir``
stands in. With each partition's current spread over its pins the top's
drop is at most 1.61% (VDD) and 1.45% (VSS), and 1.61% and 1.76% with a
partition's own drop added, against 3%.

Other targets
~~~~~~~~~~~~~

The issue's cell and power targets hold on the layout with release 1.3's
settings: SLVT at most 28% of the cells at every level and over the chip,
hold buffers at most 9,000 over the chip, and power at TT with the
workload's activity at most 154.8 mW, 3% above release 1.3's 150.28 mW. The
first routed layout read 7.6% SLVT over the chip, 1,419 hold buffers and
147.08 mW. The figures of the release 1.8 build are in "Revisions and
variants".

Budgets
~~~~~~~

The first lane and peak sets are release 1.3's (``doc/budgets.rst``). They
are rebudgeted at most once, after the first flat run with extracted
parasitics across both levels, and ``doc/budgets.rst`` keeps both sets with
the flat slack at every lane port of every instance at SS and FF.

Flow variant
~~~~~~~~~~~~

``make GRADE=wide`` builds the derivative in ``build/gwide`` from revision
B's sources (``make eco-src``) with ``DWE_GRADE`` set to ``wide``, which
each constraint set reads for its own budgets and latency. The variant
changes the die solve (``--aspect 2.0 --arrangement row``), the lane's
macro plan, the lane's and the top's pin scripts, the clock root's place,
which the floorplan script writes for the top (``CLOCK_ROOT``), the
repeaters on long clock branches (``CLOCK_BRANCH_STEP``), the latency
stage's aim at the views' latest clock tree path
(``LATENCY_VIEW_INSERTION``) and the bump list. Everything else is release
1.3's: the RTL, the uncertainty,
derates, hold margins, the input hold margin, the tree's skew bound, the
SRAM clock attach, the grids, the spare cells and the repair settings.
``make GRADE=wide settings-diff`` lists the flow's settings against release
1.3's. The variant changes none of the settings or floorplans of revisions A
and B, the grade and the derivative M256.
