Spare cells and the cell breakdown
==================================

Runs ``spares-01`` to ``spares-09``, on ``61e5b98`` with the spare-cell hook
of ``bacdaea`` (``spares-02`` with an earlier draft of it, ``spares-01`` and
``spares-07`` with the hook off). Every run used 4 cores.

Spare cells
-----------

Each level gets spare cells for a later metal-only change, about 1% of its
final cells. They are added by ``flow/spares.tcl`` right after global
placement (``POST_GLOBAL_PLACE_TCL``), once the scan chains are stitched, so
no chain takes them. The cells come in groups of seven on one grid point:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_NN_inv0``, ``spare_NN_inv1``
     - ``INVx2_ASAP7_75t_L``
     - inverters, one also the select's complement
   * - ``spare_NN_nand``
     - ``NAND2x1_ASAP7_75t_L``
     - NAND
   * - ``spare_NN_nor``
     - ``NOR2x1_ASAP7_75t_L``
     - NOR
   * - ``spare_NN_select``
     - ``AO22x1_ASAP7_75t_L``
     - 2:1 select (the kit has no mux)
   * - ``spare_NN_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - scan flop
   * - ``spare_NN_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives ``spare_NN_low``, every input of the group

Every input of a group, the flop's clock, scan enable and scan input too, is
tied low. The gates and the tie cell are dont_touch, so repair leaves them.
The flop is not: a dont_touch register stops the tree builder. With its clock
tied it gets no tree, and timing lists it as unclocked. The grid is the one
of near-square cells with the fewest points that are clear of the macros and
their placement blockages and still hold every group; a group is centred on
its point and legalized with the rest of the design.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Where
   * - ``dwe_lane``
     - 21
     - 147
     - 17.5
     - along the bottom (y 8 um) and top (y 102 um) edges at x 14, 40, 67,
       94 and 120 um, and down the middle of both logic regions between
       the record banks (x 40 and 94 um) every 13.5 um
   * - ``dwe_peak``
     - 23
     - 161
     - 19.1
     - along the strip's west side (x 1.3 um) and east side (x 22 to
       29 um), each group where its grid cell asks least of global routing,
       so that the list in the middle of the strip holds none
       (``peakfp2-07``, ``runs/peak_floorplan.rst``)
   * - ``dwe_top``
     - 14
     - 98
     - 11.6
     - the west column at x 21 um (y 15 to 170 um, under the aiding
       table) and the channel between the lane rows (y 118 um, x 21 to
       295 um)

The counts per level are set in ``flow/common.mk`` (``SPARE_CELLS_*``). The
first draft (``spares-02``) placed the grid without the macros' halos,
because the placement stage no longer sees ``MACRO_PLACE_HALO``. The script
now reads the halos from the blockages in the database.

Lane sign-off with spares
-------------------------

``spares-03`` (``signoff run signoff/dwe_lane.toml -j 4 --out
build/signoff_lane_2``) passed 26 checks: structure, equiv, rtl, lvs, drc,
routing, electrical, clocks, constrained, slack, crossings, gatesim and the
rest. Only ``record`` failed, since the layout grew beyond its 2% from
``signoff-30``::

  fail cell_area_um2: 2269, recorded as 2190.4 (within 43.8)
  fail wire_length_um: 1.1788e+05, recorded as 1.1547e+05 (within 2.31e+03)

The record must be renewed by the next recorded lane run. The hook-off
rebuild ``spares-01`` gives ``signoff-30``'s figures exactly, so all of the
change comes from the spares.

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Hold buffers
     - Verdict
   * - ``spares-01``
     - none
     - 81.5
     - 9.4
     - 2190.4
     - 2,626
     - slack, electrical, clocks pass
   * - ``spares-02``
     - 147, draft grid
     - 103.4
     - 8.6
     - 2206.7
     - 2,756
     - FAIL on ``record`` (setup)
   * - ``spares-03``
     - 147
     - 82.5
     - 6.9
     - 2269.0
     - 3,381
     - FAIL on ``record`` (area, wire)

The spares add 17.5 um2. The rest of the growth is hold buffers, whose count
swings with any change to the placement. Lanes routed with 140 (``spares-08``)
and 161 spare cells (``spares-09``) have 2,114 and 3,192. Between 783 and 966
of them serve only scan inputs in each run. The swing lies in the buffers on
functional paths (1,225 to 2,378).

The project's checks on ``spares-03``: ``check-vt`` passes (13.0% SLVT), and
so does ``check-layers``. ``check-scan`` shifts all four chains (2,490 flops)
correctly but fails on the spares::

  FAIL  21 scan flops on no chain, first spare_00_flop spare_01_flop spare_02_flop

The scan check must leave ``spare_`` flops out of its count. With that
one-line change it passes.

Peak and top
------------

The peak (``spares-04``) places with 203 spares at +34.2 ps setup, against
+35.0 ps without them (the placement of ``spares-07``). Its global route stops with GRT-0116 with spares
(``spares-06``, 8,534 tracks over) and without (``spares-07``, 7,934), the
failure that F1 describes. The top (``spares-05``), placed on the placed
partitions' views, takes 98 spares at +79.7 ps setup.

Cell breakdown
--------------

``make cell-breakdown`` splits each level's placed cells by the prefixes that
the flow's steps give their cells, with the synthesized netlist for the
design's own cells. It fails on a missing file, and on any cell whose name
and cell family match no rule. It failed three times that way on the way
here (``CKINVDC`` rebuffers in the peak, ``remap`` gates in the lane and
``max_length`` buffers in the top), and once on a lane DEF given the peak's
netlist (3,279 cells of no known origin). With the lane routed
(``spares-03``) and the peak and top only placed:

.. list-table::
   :header-rows: 1

   * - Cells
     - ``dwe_lane``
     - ``dwe_peak``
     - ``dwe_top``
   * - synthesized logic
     - 11,462
     - 13,149
     - 4,232
   * - timing repair
     - 779
     - 1,701
     - 695
   * - hold buffers
     - 3,381
     - 0
     - 0
   * - clock tree
     - 215
     - 0
     - 0
   * - port buffers
     - 110
     - 394
     - 394
   * - taps
     - 1,970
     - 1,811
     - 4,001
   * - spares
     - 147
     - 203
     - 98
   * - placed cells, taps aside
     - 16,094
     - 15,447
     - 5,419

The lane's 16,094 equals sign-off's ``placed_cells``. Fill and decap (28,561
in the lane) and the macros are listed apart.

Later use
---------

The peak and the top have since been routed and signed off with their
spares (release 1.2, ``signoff-42`` to ``-44``). Revision B of the top
(``runs/eco_revb.rst``) is the first change that uses them: 15 cells of the
four top groups nearest the register file (``spare_13``, ``spare_12``,
``spare_04``, ``spare_03``), with one flop on a clock leaf and scan chain
21. Release 1.8's change of the output rule takes four more, the two
inverters, the NAND and the NOR of ``spare_11`` beside the east port
(``runs/output_rule.rst``). The top keeps 65 unused spare cells, nine whole
groups among them. The lane and peak spares are untouched.
