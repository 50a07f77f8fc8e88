Floorplan
=========

Namangan-DWE is a rectangle of 356.4 x 236.6 um, 1.51 times as wide as
tall. The four hardened lanes stand in two rows of two around a horizontal
bus spine, the peak partition fills a strip along the east edge, and the
top's own logic and the aiding table sit in a strip along the west edge.
Ingress enters on the west edge and egress leaves on the east edge, so data
crosses the die once, west to east, along the spine.

.. image:: images/dwe_top_place.png
   :width: 600

Routed, revision A's top looks like this (``make image-route-dwe_top``, from
the release 1.2 build, whose layout every release since has rebuilt byte for
byte; revision B's, in the README, differs only in the nets of its
metal-only change):

.. image:: images/dwe_top_route.png
   :width: 600

Every size below comes out of ``flow/floorplan.py``, which reads the
synthesized netlists and the macros' LEF files and writes each level's die and
core (``build/flow/LEVEL/floorplan.mk``), its macro placement script
(``build/flow/LEVEL/macros.tcl``) and a summary for the checks
(``build/flow/floorplan.json``). The figures here are those of the netlists
placed in runs ``place-06`` to ``place-09`` (``runs/runs.csv``). When a
netlist changes, the script runs again and the outline follows.

Sizes from the netlists
-----------------------

The partitions start at 52% utilization, counted as cell and macro area over
the core. Cell area is taken after the scan swap, with every flop at the size
of its scan twin (an ``SDFHx1`` is 1.35 x 0.27 um against 1.08 x 0.27 um for
a ``DFFHQNx1``), since the swap runs right after the floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Macros (um2)
     - Core (um2)
     - Start utilization
   * - ``dwe_lane``
     - 11,511
     - 2,490
     - 1,843
     - 5,618 (4 x 16.72 x 84)
     - 14,370
     - 51.9%
   * - ``dwe_peak``
     - 13,086
     - 3,034
     - 2,282
     - 1,404 (4 x 8.36 x 42)
     - 7,155
     - 51.5%
   * - ``dwe_top``
     - 4,233
     - 1,267
     - 728
     - 702 (16.72 x 42)
     - 81,778
     - 10.1% of the area outside the partitions

The core area fixes each partition's area but not its shape. The lanes take
their height from the die: the script tries lane heights in steps of 8 rows
(2.16 um), gives each lane and the peak the width that their core area needs
at that height, adds up the die, and keeps the height whose die comes nearest
1.5 to 1. With the netlists above that is a lane of 135.6 x 110.2 um and a
peak of 33.7 x 232.2 um. Each partition's core is inset 1.296 um (x) and
1.08 um (y) from its die edge.

Note that the lane is mostly macro: its logic regions run at about 20% cell
density, while the peak's logic strip runs at about half. The peak is the
level to watch for congestion.

Top
---

Positions are those of the lower left corners, in um from the die's lower
left corner. The top's core is inset 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Size
   * - ``u_lane0``
     - 36.288
     - 2.160
     - R0
     - 135.648 x 110.160
   * - ``u_lane1``
     - 176.256
     - 2.160
     - R0
     - 135.648 x 110.160
   * - ``u_lane2``
     - 36.288
     - 124.272
     - MX
     - 135.648 x 110.160
   * - ``u_lane3``
     - 176.256
     - 124.272
     - MX
     - 135.648 x 110.160
   * - ``u_peak``
     - 316.224
     - 2.160
     - R0
     - 33.696 x 232.200
   * - aiding table
     - 15.228
     - 192.432
     - R0
     - 16.720 x 42.000

The strips and channels between them are these:

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Holds
   * - west strip
     - 29.8
     - ingress, sequencer, register port, aiding table, ingress port buffers
   * - channel west of the lanes
     - 4.32
     - routing and the grid
   * - bus spine
     - 11.95
     - bus stations, clock tree trunk
   * - channel between the lane columns
     - 4.32
     - routing and the grid
   * - channel west of the peak
     - 4.32
     - routing and the grid
   * - east strip
     - 4.32
     - egress port buffers

No plain channel is wider than 12 um. The west strip is wider than its logic
needs (the top's cells fill about 7% of the area outside the partitions),
because it must hold the aiding table with a halo on each side and a column
of logic in front of the table's pins. Rows are cut 2.16 um (x) and 1.08 um
(y) around every macro and partition, so the three narrow channels carry no
cells and the spine keeps about 9.8 um of rows.

Lanes 2 and 3 are mirrored copies (MX) of the same lane, so that every lane's
pins face the spine. Each partition's x position is a multiple of 0.432 um,
which keeps the lane pins (M5) and the peak pins (M4) on the top's tracks.
The top routes over the partitions on M6 and M7, where the partitions have no
shapes.

Lane
----

The four record macros stand in one row, oriented MY, R0, MY, R0 from west to
east. The two macros of record half 0 (states 0 to 3) form the western pair,
those of half 1 the eastern pair. ``macros.tcl`` finds the pairs by query:
the two macros of one half share their write data net. A macro's pins lie on
one vertical edge on M4, so each pair faces a logic region of its own between
its two macros. The middle two macros stand back to back, 0.48 um apart.

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - Width (um)
   * - macro, bank 0 of half 0 (MY)
     - 1.296
     - 16.72
   * - logic region, half 0
     - 18.016
     - 32.83
   * - macro, bank 1 of half 0 (R0)
     - 50.848
     - 16.72
   * - macro, bank 0 of half 1 (MY)
     - 68.094
     - 16.72
   * - logic region, half 1
     - 84.814
     - 32.80
   * - macro, bank 1 of half 1 (R0)
     - 117.612
     - 16.72

The row stands at y = 10.656 um. That leaves a south strip of 9.6 um and a
north strip of 14.4 um, the larger share on the pin side, where the lane input
register, the bank tags and the lane output register go. The macros' address
and control pins are at the top of their pin edge, nearest the north strip,
and the read data pins at the bottom. The trellis shuffle between the two
halves crosses in both strips.

All lane pins are on the north edge, on M5:

.. list-table::
   :header-rows: 1

   * - Pins
     - Place on the north edge
   * - ``cell_*``
     - above the half 0 logic region, in bit order
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - above the middle macros
   * - ``res_*``
     - above the half 1 logic region, in bit order

Peak
----

The peak is a strip 31.1 um wide inside its margins, and its data run along
it: the lane results enter on the west edge at mid-height, the egress beats
leave on the east edge beside them, and the map, the sorter, the list and the
egress buffer lie between. The four map macros therefore stand together at
the south end, in two columns that face each other, so that the 146 um of
the strip above them keep its full width for the logic.

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - y (um)
   * - map, lanes 0 and 2, mirrored (MY), pins facing east
     - 1.296 to 9.656
     - 1.104 to 43.104, 43.584 to 85.584
   * - pocket: map port and read data registers, hold buffers at the macro
       pins
     - 9.656 to 24.030
     - 1.08 to 85.584
   * - map, lanes 1 and 3, R0, pins facing west
     - 24.030 to 32.390
     - 1.104 to 43.104, 43.584 to 85.584
   * - logic over the full width
     - 1.296 to 32.400
     - 86.7 to 231.12

The macros of a column stand 0.48 um apart. Each macro's address, enable and
clock pins are at the top of its pin edge, so those of the upper pair lie at
the mouth of the pocket and those of the lower pair halfway down it.

The lane results, in lane order, take the west edge within 24 um of the die's
mid-height, which is the height of the spine at the top. Tile control, status,
clock, reset and scan take the next 24 um above them. The egress pins, in the
top's order (``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_kind``,
``eg_data``), may take the east edge within 40 um of mid-height, as the top's
own egress pins do, but not beside the pocket. The pin placer packs each
ordered group at the least pin spacing somewhere within its stretch.
In the release layout (``signoff-37``) the results take y = 92.6 to
113.6 um, the south end of their stretch, tile control and status 140.2 to
145.3 um, and the egress pins 143.3 to 156.0 um, the north end of theirs,
beside the control group. The top's egress ports follow them (y = 145.5 to
158.1 um on the die's east edge). Pins spread evenly over their stretch were
tried and crowded the middle of the strip far more
(``runs/peak_floorplan.rst``).

Two placement guides (``flow/dwe_peak/place_guides.tcl``) hold modules where
the data flow puts them while the cells are first spread, and are released
after global placement, so that repair and the clock tree may put cells
anywhere:

- the map's registers in the pocket, which would otherwise fill with
  loosely tied registers (tile and error fields) and their hold buffers, all
  of whose wires must leave through the pocket's mouth;
- the noise floor in the west half just above the pocket, below the result
  pins, whose metrics it sums. Left free, its accumulator was split between
  the two ends of the strip, with a 140 um carry path.

The placer then puts the sorter beside the input registers and the list in
the middle of the strip, laid out as rows of bits across the strip with
each entry a column. Its select and compare wires run along the strip and are
most of the peak's vertical wiring. The egress buffer takes both sides of the
list. Guides that pushed the list to the north end made its own wiring
denser and global routing far worse. The peak places at a density of 0.50,
against 0.60 for the other levels.

Power grid
----------

The partitions have M1 and M2 rails on every row and M5 straps (0.12 um wide,
VDD and VSS 0.072 um apart, every 5.4 um) over the whole core, macros
included. The straps meet the macros' M4 supply stripes, and they are the
partitions' supply pins. The top adds the same rails and M5 straps in its own
rows, and a mesh of 1.6 um straps over the whole die, a VDD and a VSS strap
every 10.8 um on M9 and every 5.4 um on M8. The M8 pairs are placed so that
the peak's centre row (y = 118.26 um) lies 1.3 um from a strap of each rail,
since sign-off draws each partition's current from that row of its pins
(``runs/dwe_top_ir_grid.rst``). The mesh meets the partitions' M5 pins
through via stacks of one column of cuts, 80 nm apart and six rows, and the
M9 straps are the top's supply pins. The M8 to M9 vias use a cut pitch of
0.114 um, since the default array breaks the cut spacing rule.

Scan
----

Right after the floorplan, ``flow/scan_swap.tcl`` rebuilds every flop as its
scan twin (``DFFHQNxN`` as ``SDFHxN``) under its own name, and joins its
``SE`` pin to ``scan_en``. A flop with no scan twin stops the flow. After the
first global placement, ``flow/scan_stitch.tcl`` cuts each clock's flops into
equal bands along the edge with the scan ports, one band a chain. A chain runs
out from the edge on one half of its band and back on the other, in stripes
that snake along the edge, so both of its ends are near the scan ports. No
chain ends on a synchronizer's first stage.

In both partitions the chains are stitched again once the clock tree is
built (``flow/clock_scan.tcl`` and ``flow/scan_restitch.tcl``, before timing
repair; the peak since release 1.0, the lane since release 1.2). The leaves are taken in
order along the strip, each leaf's flops nearest first, and the walk is cut
into four chains of equal length, so that all but a few links join two flops
on the same leaf net. Such a link needs no hold buffer for clock skew. The
chains keep their ports, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Chains
     - Flops per chain
   * - ``dwe_lane``
     - ``scan_in[3:0]``, north edge
     - 4 on ``clk``
     - 622 and 623
   * - ``dwe_peak``
     - ``scan_in[3:0]``, west edge
     - 4 on ``clk``
     - 758 and 759
   * - ``dwe_top``
     - ``scan_in[24:20]``, south edge
     - 4 on ``clk``, 1 on ``clk_reg``
     - 286 and 287, and 122

Spare cells
-----------

Every level holds about 1% of its placed cells as spare gates and flops for
a later metal-only change, in groups of seven (two inverters, a NAND, a
NOR, an AO22 select, a scan flop and a tie cell) that ``flow/spares.tcl``
adds after global placement, once the chains are stitched. The groups stand
on a grid of near-square cells clear of the macros and their halos. In the
peak each group then moves within its cell to where global placement asks
least of the routing, which keeps them out of the list's rows. The release
layouts hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Where
   * - ``dwe_lane``
     - 21
     - 147
     - along the south and north edges, and down the middle of both logic
       regions
   * - ``dwe_peak``
     - 23
     - 161
     - two in the map pocket, the rest along the strip's west and east sides
   * - ``dwe_top``
     - 14
     - 98
     - a column in the west strip and a row in the channel between the lane
       rows

``runs/spares.rst`` gives the places and the runs that set them.

Placed cells of the release layouts
-----------------------------------

``make cell-breakdown`` splits each level's placed cells by the step that
made them. The figures are from the release 1.2 layouts (``signoff-42`` to
``signoff-44``); release 1.1's are in ``runs/release_1.1.rst``.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``dwe_lane``
     - ``dwe_peak``
     - ``dwe_top``
     - chip
   * - synthesized logic
     - 11,463
     - 13,101
     - 4,198
     - 63,151
   * - timing repair
     - 770
     - 1,125
     - 1,900
     - 6,105
   * - hold buffers
     - 525
     - 332
     - 919
     - 3,351
   * - clock tree
     - 215
     - 220
     - 111
     - 1,191
   * - port buffers
     - 112
     - 518
     - 420
     - 1,386
   * - spares
     - 147
     - 161
     - 98
     - 847
   * - placed cells, taps aside
     - 13,232
     - 15,457
     - 7,646
     - 76,031
   * - taps, apart
     - 1,970
     - 1,973
     - 4,001
     - 13,854

The chip counts the top once and the lane four times. Fill, decap and the
macros are left out. The chip places 76,031 cells against the 116,000 of
the plan, whose per-level counts were estimates that synthesis came in well
under (``doc/plan.rst``, "Sizing"), with the lane at ``STATES`` = 8. Hold
buffers fell from 18,114 in release 1.1 to 3,351 (``runs/hold_recovery.rst``).

Placement results
-----------------

Placed timing is at the slow corner alone, with the scan flops, the clock
gates, 5% OCV and the clock uncertainty, and with ideal clocks. The top's
figures rest on views written from the placed partitions, and every figure
rests on the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Placed utilization
     - SLVT
     - Time on 8 threads
   * - ``dwe_lane``
     - +44.3
     - 0
     - +6.9
     - 52.8%
     - 13.1%
     - 24 s
   * - ``dwe_peak``
     - +50.1
     - 0
     - +11.0
     - 54.6%
     - 0.2%
     - 31 s
   * - ``dwe_top``
     - +23.6 (+143.2 without ``scan_en``)
     - 0
     - +14.9
     - 6.9% outside the partitions
     - 2.3%
     - 21 s

The worst lane paths run from the candidate sums to the magnitudes, and the
worst peak paths from the sorted candidates into the list's entries (the
merge). The peak's row is run ``peakfp-12``, on the floorplan above. At the top,
``scan_en`` in func mode is the worst start point. The flow leaves it free, so
that shift paths get hold repair, and sign-off holds it at 0 in func mode.
The records in ``runs/`` give the details.

Running it
----------

The floorplan reads the synthesized netlists. ``make synth-LEVEL`` writes
a level's netlist into ``build/synth``, and ``make equiv-LEVEL`` checks it
against the RTL with the equivalence checker.

.. code-block:: sh

   make synth-dwe_lane equiv-dwe_lane         # likewise for dwe_peak, dwe_top
   make -f flow/flow.mk place-dwe_lane        # also report-, check-, image-
   make -f flow/flow.mk place-dwe_peak
   make -f flow/flow.mk abstract-dwe_lane abstract-dwe_peak
   make -f flow/flow.mk place-dwe_top

``place-LEVEL`` runs the flow to detailed placement and keeps a database per
stage under ``build/flow/LEVEL``. A stage runs again when its inputs or the
flow scripts that it sources change. ``check-LEVEL`` holds the placed DEF and
the flow's settings to this floorplan (outline, utilization, macro places and
orientations, keep-outs, pin sides and layers, supply layers, scan chains and
the ``scan_en`` tree) and exits 1 on any miss. The tools that run each step
are listed in ``tools/``.
