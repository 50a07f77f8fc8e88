Revision B, metal-only change of the release 1.2 top
====================================================

Revision B adds ``ERRORS.wrapped`` and the new ``ID`` to the routed release
1.2 top with its spare cells alone, so that only the top's metal masks
change. The plan and its logic are in ``eco/revb/plan.rst``. The stage is
``make eco-dwe_top``: it copies the routed revision A top
(``results/.../base/6_final.odb``), finds the nets to tap by their logic in
its netlist (``flow/eco_nets.py``), wires the spare groups
(``flow/dwe_top/eco_revb.tcl``), routes the changed nets again, writes the
final report and GDS as the flow variant ``revb``, and compares the two DEFs
(``flow/eco_diff.py``).

The figures below come from the release 1.3 build (a fresh clone of
``d2dd86f``, ``runs/release_1.3.rst``): sign-off runs ``signoff-47``
(revision A) and ``signoff-48`` (revision B) and the project's checks on
both. Revision A's layouts there are byte for byte those of release 1.2
(DEF SHA-256 ``cc8c96f061bf`` lane, ``a2752859483c`` peak, ``f1dedf125296``
top), and revision B's DEF (``621e9ae01226``) is the one that the working
build of ``f76c5ac`` made before, so the stage repeats exactly.

Taps and spares
---------------

``flow/eco_nets.py`` simulated the 34,000-line netlist twice on 8,192 random
register values and found every function of ``eco/revb/taps.py`` on at least
one net (``pending`` on ``_01982_``, ``id_read_n`` on ``_02134_`` and so
on, as the plan's table gives). On the peak's netlist it stops with
``FAIL  no register u_regfile.access_write in the netlist``.

The script took the four spare groups nearest ``core_rdata[0]``:
``spare_13``, ``spare_12``, ``spare_04`` and ``spare_03``, at 32 to 110 um.
Fifteen of their cells are in use. Left for a later change: 69 cells, the
whole of the other ten groups and nine cells of the four (three flops,
``spare_12``'s inverters and four gates of ``spare_03``).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Left
   * - ``spare_13``
     - flop, ``inv0``, ``inv1``, ``nand``, ``nor``, ``select``
     - none; its tie cell now drives no pin
   * - ``spare_12``
     - ``nand``, ``nor``, ``select``
     - ``inv0``, ``inv1``, flop
   * - ``spare_04``
     - ``inv0``, ``inv1``, ``nand``, ``nor``, ``select``
     - flop
   * - ``spare_03``
     - ``select``
     - ``inv0``, ``inv1``, ``nand``, ``nor``, flop

The ``wrapped`` flop joined ``clknet_leaf_19_clk_centre1277`` and scan
chain 21 ahead of ``u_sequencer.next_config[13]``, 8.6 um away::

  eco: spare_13_flop joins the leaf and chain of u_sequencer.next_config\[13\]$_DFFE_PP_, 8.6 um away
  eco: spare_13_flop/CLK spare_13_low -> clknet_leaf_19_clk_centre1277
  eco: spare_13_flop/SE spare_13_low -> net991
  eco: spare_13_flop/SI spare_13_low -> _00451_
  eco: u_sequencer.next_config\[13\]$_DFFE_PP_/SI _00451_ -> eco_wrapped_n

Nets and layers
---------------

37 nets changed their pins, 16 of them new, and lost their wires before the
incremental global route and the detailed route, which finished with no
violation. The DEF comparison found no other net changed, no component or
pin moved, and nothing on M8, V8 or M9::

  components: 45406, changed 0
  nets touched: 37
  specialnets touched: 0
  PASS  no component, pin or frozen layer changed

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments removed
     - Segments added
   * - M1 (pin access)
     - 58
     - 71
   * - M2
     - 162
     - 218
   * - M3
     - 72
     - 180
   * - M4
     - 13
     - 140
   * - M5
     - 2
     - 126
   * - M6
     - 0
     - 85
   * - M7
     - 0
     - 22

Each segment carries its vias, so V1 to V6 change with these layers. M1 to
M7 and V1 to V6 are therefore new masks, and every layer below M1 and above
M7 is unchanged. The touched nets are the 15 tapped nets of revision A
(``_00412_``, ``_00451_``, ``_00971_``, ``_00987_``, ``_01982_``,
``_01983_``, ``_02134_``, ``_02371_``, ``_02373_``, ``_02389_``,
``_03984_``, ``_03990_``, ``_03994_``, ``_04140_``, ``_04164_``), the scan
enable ``net991``, ``core_reset_n`` (``net2650``), the clock leaf, the four
groups' tie nets and the 16 new ``eco_*`` nets. Wire length grew from
99,670 to 101,178 um (+1.5%).

Frozen table and sign-off
-------------------------

Sign-off's ``frozen`` check (``signoff-48``) passed all 11 items: placement, base layers, ports, pins, pin order, outline, the clock
tree (with ``spare_13_flop`` allowed as its one new sink), and M8, V8 and M9,
with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 37. ``equiv`` against the
patched RTL's synthesis and ``rtl`` against the patched RTL passed; sign-off
paired the spare flop with the RTL register ``wrapped`` unaided.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (``signoff-47``)
     - Revision B (``signoff-48``)
   * - Setup, SS (ps)
     - +72.3
     - +72.2
   * - Hold, FF (ps)
     - +5.2
     - +5.4
   * - Power, TT (mW)
     - 150.28
     - 150.28
   * - IR drop VDD / VSS (sign-off's one-row loading)
     - 4.80% / 6.84%
     - 4.80% / 6.84%
   * - Wire length (um)
     - 99,670
     - 101,178

In the layout tool's session at SS (``6_final.spef``), the read data
registers that the change feeds keep 152.5 to 254.9 ps of setup (430.4,
388.7 and 391.2 ps before), the ``wrapped`` flop's ``D`` has 221.8 ps, and
the new scan hop into ``next_config[13]`` 51.0 ps of hold at SS. The worst
setup over the loads of the rerouted nets fell from 259.9 to 152.5 ps.

Not checked
-----------

The layout tool's own session could not be run at the fast corner alone
(its constraints name the slow library's driving cell), so hold at FF comes
from sign-off and from flat timing only. Flat timing on revision B reads
+52.8 ps of setup at SS and +5.4 ps of hold at FF over the whole design,
and at least +352.5 ps and +18.3 ps at every lane group (``make
checks-revb``). No gate-level run of the long wrap test was made (see
``eco/revb/tests.rst``); the short run passed sign-off's netlist check.
