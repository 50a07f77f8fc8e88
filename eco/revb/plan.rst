Revision B: plan of the metal-only change
==========================================

Revision B changes three things in the release 1.2 top. At the register
port, ``ID`` reads 0x44574532, and ``ERRORS`` bit 2 (``wrapped``) is set when
either ``COUNT`` field wraps from 0xFFFF to 0. The bit is RW1C like bits 0
and 1 and is cleared by the core reset. At the ingress, the output rule's
hold ends at the edge that takes the pending summary at the east port, not
three edges later (section "Output rule" below). Only the top's metal masks change:
the change uses the top's spare cells, and the partitions, the other cells
and the fill stay where they are. The behaviour is specified in the
interface document (section "Register port", "Revisions").

RTL change
----------

In ``dwe_regfile``, ``eco/revb/rtl.patch`` adds one register, ``wrapped``,
and the read of it at bit 2 of ``ERRORS``:

.. code-block:: systemverilog

   assign count_wrap = summary_done & (summary_failed ? &failed_count : &completed_count);

   always_ff @(posedge clk) begin
     if (core_reset) begin
       wrapped <= 1'b0;
     end else if (register_write && access_addr == ADDR_ERRORS) begin
       wrapped <= (wrapped & ~access_wdata[2]) | count_wrap;
     end else begin
       wrapped <= wrapped | count_wrap;
     end
   end

The flag is set at the same clock edge as the field wraps, since the wrap is
decoded from the counter's own increment condition (all 16 bits at 1 and a
summary counted into that field). No register holds a previous counter bit,
so a core reset with a field at 0x8000 or above can't look like a wrap: the
reset clears the field and the flag at one edge, and the counters don't
count during a reset. The layout builds exactly this register, so the
patched RTL and the changed layout pair register by register.

Logic in the layout
-------------------

The layout's register file keeps every flop and gate. The change taps nets
that already carry the functions below; ``flow/eco_nets.py`` finds them in
the routed netlist by simulating it on random register values, so the
script names no net that synthesis made up.

.. list-table::
   :header-rows: 1

   * - Tap
     - Function (RTL terms)
     - Net in release 1.2
   * - ``pending``
     - an access is performed in this cycle (no table address)
     - ``_01982_``
   * - ``access_write``
     - ``access_write``
     - ``_01983_``
   * - ``core_reset_n``
     - ``~core_reset``
     - ``net2650``
   * - ``errors_selected``
     - ``access_addr == 3``
     - ``_02371_``
   * - ``id_read_n``
     - ``~(pending & ~access_write & access_addr == 0)``
     - ``_02134_``
   * - ``errors_write_n``
     - ``~(pending & access_write & access_addr == 3)``
     - ``_02373_``
   * - ``completed_low_ones_n``
     - ``~(summary_done & ~summary_failed & &completed_count[14:0])``
     - ``_02389_``
   * - ``failed_low_ones_n``
     - ``~&failed_count[14:0]``
     - ``_04164_``
   * - ``failed_count_enable``
     - ``summary_done & summary_failed & ~core_reset``
     - ``_04140_``

The flop outputs of ``completed_count[15]``, ``failed_count[15]`` and
``access_wdata[2]`` are taken from the registers themselves (``QN``, the
complement). Every read data register ``core_rdata[k]`` is loaded from its
``D`` net, and its new ``D`` is the old one changed only where the new
behaviour asks:

.. list-table::
   :header-rows: 1

   * - Net
     - Logic
   * - ``core_rdata[0]`` next
     - old & ``id_read_n`` (bit 0 of ``ID`` becomes 0)
   * - ``core_rdata[1]`` next
     - old | ~``id_read_n`` (bit 1 of ``ID`` becomes 1)
   * - ``core_rdata[2]`` next
     - old | (``pending`` & ~``access_write`` & ``errors_selected`` & ``wrapped``)
   * - ``wrapped`` next
     - ``core_reset_n`` & (``wrapped`` & ~(~``errors_write_n`` & ``access_wdata[2]``)
       | failed wrap | completed wrap)

When ``ID`` is read, the old next value of bit 0 is 1 and that of bit 1 is
0, and when ``ERRORS`` is read, that of bit 2 is 0, so each change only sets
or clears the one bit that differs.

Spare cells
-----------

The top has 14 spare groups, each with two inverters (``inv0``, ``inv1``), a
NAND2, a NOR2, an AO22 (``select``), a scan flop and a tie-low cell that
holds every input. The change takes the four groups nearest the read data
registers (at x 6 to 10 um, y 184 to 215 um). Each used gate input is cut
from its group's tie net and joined to the net in the table. The tie cells,
the unused gates and the other ten groups stay as they are.

.. list-table::
   :header-rows: 1

   * - Group (place)
     - Cell
     - Function
   * - ``spare_13`` (21.8, 169.8)
     - ``flop``
     - ``wrapped``; ``QN`` is ``eco_wrapped_n``
   * -
     - ``inv1``
     - ``eco_wrapped`` = ~``eco_wrapped_n``
   * -
     - ``select``
     - ``core_rdata[0]`` next = AO22(old, ``id_read_n``, 0, 0)
   * -
     - ``inv0``, ``nand``
     - ``core_rdata[1]`` next = NAND2(~old, ``id_read_n``)
   * -
     - ``nor``
     - ``eco_wrapped_read`` = NOR2(``access_write``, ``eco_wrapped_selected_n``)
   * - ``spare_12`` (21.9, 144.2)
     - ``nand``
     - ``eco_wrapped_selected_n`` = NAND2(``errors_selected``, ``eco_wrapped``)
   * -
     - ``select``
     - ``core_rdata[2]`` next = AO22(old, old, ``pending``, ``eco_wrapped_read``)
   * -
     - ``nor``
     - ``eco_completed_wrap`` = NOR2(``completed_low_ones_n``, ``completed_count[15]`` QN)
   * - ``spare_04`` (21.2, 118.3)
     - ``inv0``, ``inv1``, ``nand``
     - ``eco_wrapped_kept`` = NAND2(~``errors_write_n``, ~``access_wdata[2]`` QN)
   * -
     - ``nor``
     - ``eco_failed_ones`` = NOR2(``failed_low_ones_n``, ``failed_count[15]`` QN)
   * -
     - ``select``
     - ``eco_wrapped_held`` = AO22(``eco_wrapped``, ``eco_wrapped_kept``,
       ``eco_failed_ones``, ``failed_count_enable``)
   * - ``spare_03`` (21.7, 92.3)
     - ``select``
     - ``wrapped`` next = AO22(``core_reset_n``, ``eco_wrapped_held``,
       ``core_reset_n``, ``eco_completed_wrap``)

Left unused: the flops of ``spare_12``, ``spare_04`` and ``spare_03``,
``spare_12``'s two inverters, which stay free as a delay pair should the new
scan path miss hold, and every gate of ``spare_03`` but its AO22. An AO22
with both inputs of one pair on the same net serves as a two-input gate of
the other pair's function, which saves the constant that the groups do not
have.

Clock and scan
--------------

The ``wrapped`` flop joins the clock leaf of the nearest top register whose
leaf is ungated and reaches the ``clk`` port through buffers alone
(``clknet_leaf_19_clk_centre1277``, the leaf of
``u_sequencer.next_config[13]``, 8.6 um away). The script traces each leaf
up to the port, so a ``clk_reg`` leaf or one behind a clock gate can't be
taken. The flop takes that register's scan enable and goes into its scan
chain just ahead of it: the flop's ``SI`` takes the net that fed the
register's ``SI``, and the register's ``SI`` takes the flop's ``QN``. That
is the top's chain 21 (``scan_in[21]`` to ``scan_out[21]``), which grows
from 287 to 288 flops and, with one inversion more, is no longer inverted
from end to end. ``make check-scan`` traces and shifts it. The leaf gets one
more sink, which the clock tree check of the frozen table allows with the
reason.

Routing
-------

The 46 nets whose pins change, five tie nets among them, lose their
wires and are routed again by the incremental global router and the
detailed router, on M2 to M7 as before. M8 and M9 carry only the grid and
are not touched. The router may move other wires on M2 to M7 to make room;
the run record lists every layer and net that changed.

Timing
------

Each net whose pins change loses its whole wire and is routed again, not
only its new branch, so the other loads of those nets (the clock leaf, the
scan enable ``net991``, ``core_reset_n``, ``pending``) see new wire too. On
the release 1.2 top, in the layout tool's session at SS, the tapped nets
leave their drivers with 260 to 790 ps of setup slack (``id_read_n``
306 ps, ``pending`` 260 ps, ``core_reset_n`` 260 ps, the counter decodes 410
to 520 ps), so 25 to 130 um of new wire through the spare gates fits. The
worst of the new paths is the one into ``wrapped``, which runs from the
register file to ``spare_12`` and ``spare_04`` (y 144 and 118 um), down to
``spare_03`` (y 92 um) and back up to the flop (y 170 um). The new scan path
from the flop to ``next_config[13]`` is short and within one leaf. Sign-off
times all of it at SS and FF in both modes, flat timing times it with the
partitions, and the run record gives the figures before and after.

Output rule
-----------

In release 1.2 the ingress learns of a summary's take three edges late. The
peak decodes the take from registered copies of ``eg_ready`` and
``eg_valid & eg_last``, registers it onto ``sts_done``, and the top registers
that into ``summary_done``, which clears ``output_pending``. A tile's first
final-pass beat taken at the edge that takes the previous summary therefore
reached the east port 18 cycles later. ``eco/revb/rtl.patch`` decodes the
take at the top's own port pins instead and clears the flag with it:

.. code-block:: systemverilog

   assign summary_take = eg_valid & eg_last & eg_ready;

   always_ff @(posedge clk) begin
     if (core_reset) begin
       output_pending <= 1'b0;
     end else if (output_start) begin
       output_pending <= 1'b1;
     end else if (summary_take) begin
       output_pending <= 1'b0;
     end
   end

``summary_done`` keeps counting the summaries into ``COUNT``.

In the layout the flag's next state is one AO32, ``_07287_``:
``core_reset_n & ~summary_done & output_pending | core_reset_n &
output_start``, with ``~summary_done`` on ``A2`` straight from the
``summary_done`` flop's ``QN``. The change moves ``A2`` to
``~summary_take``, which the spare group nearest the ``eg_ready`` pin
builds. The script checks that the gate on the flag's ``D`` is that AO32
before it changes anything.

.. list-table::
   :header-rows: 1

   * - Group (place)
     - Cell
     - Function
   * - ``spare_11`` (295.0, 118.3)
     - ``inv0``
     - ``eco_eg_ready_n`` = ~``eg_ready`` (the port's net)
   * -
     - ``nand``
     - ``eco_summary_offered_n`` = NAND2(``eg_valid``, ``eg_last``), the
       peak's output pins
   * -
     - ``nor``
     - ``eco_summary_take`` = NOR2(``eco_summary_offered_n``, ``eco_eg_ready_n``)
   * -
     - ``inv1``
     - ``eco_summary_take_n``, driving ``_07287_/A2`` about 310 um to the west

The new path starts at the ``eg_ready`` port, whose budget is 500 ps, and
crosses the die on one wire from ``spare_11_inv1``. In the layout tool's
session at SS on the changed top it meets setup with 194.9 ps to spare
(arrival 1065.3 ps against 1260.2 ps, the last wire 34 fF with a 225 ps
slew) and hold at FF with 67.2 ps. Sign-off times it with the rest.
