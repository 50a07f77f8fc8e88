Peak floorplan from its data flow
=================================

Runs ``peakfp-01`` to ``peakfp-17`` (``dwe_peak``, on the netlist synthesized
at ``61e5b98``, where the egress port register lost its clock gate). The
final flow is commit ``a9260b5``. The trials ``peakfp-03`` to ``peakfp-11``
ran on the working tree on the way there, from floorplan to global route.
Every layout run used 8 threads unless the table says otherwise.

Cause
-----

With the floorplan of ``61e5b98`` the new netlist no longer routes: the
flow's global route stops with ``GRT-0116`` (``peakfp-02``)::

  [WARNING GRT-1285] 1136 nets must cross the edge of the area from (0.0, 0.0)
  to (33.7, 95.2) um, but at these settings the router counts 984 tracks
  across it, so the route can't finish.
  [INFO GRT-9038] Overflow: 7934 tracks on 6229 gcell edges, 482 edges short of tracks.

The placement picture and a count of the nets that cross each horizontal
line of the strip show why. The map column took the east 10.5 um of the
strip over 170 um of its height, so the list, the sorter and the egress
buffer shared a 22.7 um strip there. The placer lays the list out as rows of
bits across the strip with each of the 32 entries a column, so its select
and compare wires run along the strip. In ``peakfp-01`` the list's own nets
made half of all the vertical wiring, and the egress buffer, pushed to both
ends of the strip beyond the macros, sent its data back across the list to
the pins in the middle. M3 and M5 carried 64% and 60% of their derated
capacity on average, M2 and M4 only 30% and 39%.

The hold buffers had a cause of their own. The scan chains were stitched
after the first global placement, before the clock tree, so neighbours in a
chain hung on different leaves. The tree alone took 1,714 hold buffers in
``peakfp-02``, and the earlier sign-off counted 1,736 of 2,397 at scan
inputs.

Fix
---

The map macros now stand in two columns at the south end of the strip, the
west one mirrored, so that their pins face each other across a pocket of
14.4 um (``flow/floorplan.py``, ``doc/floorplan.rst``). The 146 um above them
keep the full width of 31.1 um, about a third more tracks across the strip
than beside the old column. The egress pins may take the east edge within the
top's own egress band above the pocket. This alone took the flow's global
route from a failure to 31 tracks over the derated capacity (``peakfp-03``).

Three changes followed from the pictures of the trials:

- Scan chains are stitched again after the clock tree, leaf by leaf along the
  strip (``flow/scan_restitch.tcl``). On the same placement it cut the hold
  buffers from 2,357 to 1,121 (``peakfp-03`` to ``-04``). 2,898 of the
  3,030 links now join two flops on one leaf, and ``check-scan-dwe_peak``
  shifts all four chains (758 and 759 flops) on the routed netlist. In its first version the script
  stopped with ``error[0]$_DFF_P_ is on no chain``, since repair had put
  inverter pairs on some links: its check that every scan flop is on a chain
  was seen to fail.
- The placement density went from 0.55 to 0.50, which gives the list's rows
  a little more of the strip (``peakfp-05``, 25 to 6 tracks over). With the
  guides below, 0.55 placed at +33.2 ps of setup against +50.1 ps at 0.50,
  with the same single track over (``peakfp-11``).
- Two guides hold modules during global placement only
  (``flow/dwe_peak/place_guides.tcl``). The pocket is kept for the map's
  registers: left open, it filled with the tile and error registers and their
  hold buffers, and four of the six edges over capacity in ``peakfp-05`` lay
  at its mouth. The noise floor goes beside the result pins: with the pocket
  guided alone, its accumulator was split between the two ends of the strip,
  and placed setup fell to +24.0 ps (``peakfp-10``).

The first sign-off of the new floorplan (``peakfp-06``) failed ``electrical``
because ``eg_ready`` met logic with no buffer: timing-driven placement had
taken off its port buffer. Every input is now buffered at its pin after
global placement, if it lost its buffer.

Tried and dropped (all at global route after the tree):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tracks over the derated capacity
   * - ``peakfp-07``
     - pins of each group spread evenly over their stretch
     - 370
   * - ``peakfp-08``
     - egress buffer held in the east two thirds above the pocket
     - 547
   * - ``peakfp-09``
     - egress port register held in the east half at its pins
     - 5,171

The two egress guides pushed the list to the north end of the strip, where
its own wiring grew denser. Spread pins drew the input registers up into the
list's rows. So the list keeps the middle, the egress buffer both sides of
it, and the pins their packed groups.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``peakfp-01``, ``-02``)
     - After (``peakfp-12`` to ``-16``)
   * - global route after the tree, 8 threads
     - fails, 7,934 tracks on 6,229 edges
     - 1 track on 1 edge
   * - the same at 4 threads
     - not run
     - 1 track on 1 edge (same layout)
   * - die above 100% of what detailed routing fills
     - 33.9%, up to 166%
     - 3.2%, up to 109%
   * - placed setup at SS (scan, clock gates, OCV, uncertainty)
     - +35.0 ps
     - +50.1 ps
   * - hold buffers after the tree
     - 1,714
     - 771
   * - hold buffers in the routed layout
     - not reached
     - 1,043 (99 at scan inputs)
   * - routed setup, hold (flow), detailed route
     - not reached
     - +69.8 ps, +5.6 ps, no violation
   * - sign-off setup at SS, hold at FF
     - -26.4 ps, +5.9 ps (``signoff-31``)
     - +84.4 ps, +12.5 ps
   * - placed cells, cell area, wire (sign-off)
     - 19,864, 2,905.5 um2, 258,902 um (``signoff-31``)
     - 15,945, 2,585.9 um2, 166,268 um

The flow gives the same layout at 4 and 8 threads (identical placed DEF and
the same global route), so the second thread count shows the route is
repeatable rather than a second draw. The one edge over is horizontal, at
(15.4, 166.4) um in the list, by one track, with free tracks left. Detailed
routing closes with no violation.

Of the 15,945 placed cells (taps and fill apart), 13,146 come from
synthesis, 1,043 are hold buffers, 1,056 timing repair buffers, 518 port
buffers and 182 clock tree cells. The hold buffers now sit mostly on the
input registers (the ports' minimum input delay of 0 against the mean clock
arrival), not on scan links.

Sign-off
--------

``signoff run signoff/dwe_peak.toml -j 4 --out build/signoff_peak_2``
(``peakfp-16``, on the layout of ``a9260b5``)::

  PASS  electrical   13 of 13 items passed, 226 s
  FAIL  slack        36 of 37 items passed, 227 s
          fail pending/setup/func/SS: nothing fails under the pending row dwe_peak:slack:setup/func/SS: remove the row
  PASS  drc          3 of 3 items passed, 597 s
  FAIL  record       13 of 17 items passed, 0 s
          fail cell_area_um2: 2585.9, recorded as 2905.5 (within 58.1)
          fail power_mw: 18.851, recorded as 19.262 (within 0.385)
          fail setup_slack_ns: 0.084382, recorded as -0.026426 (within 0.02)
          fail wire_length_um: 1.6627e+05, recorded as 2.589e+05 (within 5.18e+03)

The ``eg_ready`` setup miss of ``signoff-31`` is gone: setup at SS is +84.4 ps
over all 12,768 endpoints. Both failures are bookkeeping. The pending row
for the old miss must come out of ``signoff/pending``, and the figures must
be recorded anew, since they moved by more than the tolerance. In a scratch
copy of the tree with the row removed and ``--record``
(``build/signoff_peak_3``, ``peakfp-17``) the same layout signs off::

  SIGNOFF PASS dwe_peak: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Open
----

- Global route still ends one track over on one gcell edge, so the target of
  none over is not fully met. The map guide alone (``peakfp-10``) routed with
  none over, but its split noise accumulator left +24.0 ps of placed setup,
  under the +30 ps target. We kept the setup margin.
- The peak's egress pins moved from y = 110 to 123 um to y = 100 to 112 um,
  and its clock latency is 412 ps at SS: the top must be placed again on
  views written from this layout.
- The pending row and the recorded figures above.

Spare cells in the list
-----------------------

Runs ``peakfp2-01`` to ``peakfp2-10`` (``dwe_peak``, 8 threads unless
noted, on the netlist of ``e8db814``). The trials ran on the working tree
from placement to global route. The flow change is ``93fce14``.

With spare cells added (29 groups, 203 cells on a 3 x 13 grid) the clean
build ends its global route 4 tracks over the derated capacity on 4 gcell
edges (``peakfp2-01`` reproduces it)::

  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (14.8, 135.7) (17.1, 137.9) um: 109% of what detailed routing can fill; 3.6% of the die is above 100%.

All four edges are vertical, in x = 16.5 to 25.7 um at y = 137 um, beside the
M5 straps at x = 17.8 and 23.2 um, whose via stacks take tracks from M3 and
M5. The band y = 130 to 140 um holds the list's densest rows (137 of its
registers in 10 um), and the middle grid column dropped two groups there, at
(15.3, 133.7) and (25.7, 133.7) um. The nets over the edges are of three
kinds: the list's own select and compare nets, which run along one entry's
column (``_06598_``, ``_10003_``, ``net1137``, all within x = 16.2 to 18.2 um
from y = 136 to 161 um), two-pin wires of 50 to 70 um from the map readback
and the result inputs in the south to the egress slots at the north end
(``u_map.read_data[43]`` to ``g_slot[*].word[43]``, ``_03919_``), and the
trunks of the egress slot clock gates, whose slots lie at both ends of the
list.

Each group now moves within its grid cell to the spot where global placement
asks for the least wiring (a RUDY sum over the group and two rows either
side), and the peak keeps 1% of its placed cells as spares, 160 asked for
instead of 200. That grid has two columns, so every group sits on the west
or east side of the strip, none inside the list's middle.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tracks over, 8 threads
     - Placed setup at SS
   * - ``peakfp2-01``
     - none (as ``e8db814``)
     - 4 on 4 edges
     - +51.3 ps
   * - ``peakfp2-02``
     - groups moved within their cell, 3 x 13 grid
     - 1 on 1 edge (x = 17.1 um, y = 137.4 um)
     - +50.4 ps
   * - ``peakfp2-03``
     - as ``-02``, egress pins at the south end of their band
     - 1
     - +43.3 ps
   * - ``peakfp2-04``
     - as ``-02``, groups free along their whole row
     - 2
     - +52.2 ps
   * - ``peakfp2-05``
     - as ``-02``, egress pins free within their band
     - 3
     - +49.2 ps
   * - ``peakfp2-06``
     - as ``-02``, egress slots held between the pocket and their pins
     - fails (GRT-0116)
     - +88.7 ps
   * - ``peakfp2-07``
     - groups moved within their cell, 160 spares, 2 x 19 grid
     - none
     - +51.5 ps
   * - ``peakfp2-08``
     - as ``-07`` at 4 threads
     - none
     - +51.5 ps

The overflow figure is the last global route of the stage, after the
repairs' incremental routes. Runs ``-04`` to ``-06`` were dropped: ``-04``
piled 17 groups at x = 1.3 um, and holding the egress slots in the south
pushed the list north into a strip that could not route. ``-08`` gives the
same placed DEF as ``-07``, and its global route ends with none over and
the same tightest area::

  [INFO GRT-9011] Tightest area (18.2, 135.7) (20.5, 137.9) um: 109% of what detailed routing can fill; 3.2% of the die is above 100%.

The layout of ``-07`` routes with no violation, +58.3 ps of setup and
+11.5 ps of hold on the flow's extracted wires
(``peakfp2-09``). It has 16,281 placed cells apart from taps and fill, of
which 161 are spares (23 groups, 0.99%) and 1,152 hold buffers.

``signoff run signoff/dwe_peak.toml -j 4 --out build/signoff_peak2_1``
(``peakfp2-10``, on the layout of ``peakfp2-09``)::

  PASS  slack        36 of 36 items passed, 307 s
  PASS  drc          3 of 3 items passed, 731 s
  ERROR rebuilt      0 of 1 items passed, 0 s
          error run: rebuilt.built: there is no file build/handoff/views/dwe_peak.lef
  FAIL  record       13 of 17 items passed, 0 s
          fail cell_area_um2: 2609.9, recorded as 2905.5 (within 58.1)
          fail power_mw: 18.862, recorded as 19.262 (within 0.385)
          fail setup_slack_ns: 0.05269, recorded as -0.026426 (within 0.02)
          fail wire_length_um: 1.6644e+05, recorded as 2.589e+05 (within 5.18e+03)
  SIGNOFF FAIL dwe_peak (not signed off): 26 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels, goals, faults

Setup at SS is +52.7 ps and hold at FF +11.3 ps over 12,768 endpoints. The
two failures are bookkeeping: the hand-off views were not built in this
tree, and the recorded figures predate the new floorplan.

The margin is thin. The tightest area is still at 109% of what detailed
routing fills, at (18.2, 135.7) um, and 3.2% of the die is above 100%. The
through wires from the map readback and the result inputs to the egress
slots at the north end remain, and they are the next thing to shorten.
The peak's spare table in ``runs/spares.rst`` (29 groups, 203 cells) is now
out of date, and the other levels were not run again, since the new step is
off for them.
