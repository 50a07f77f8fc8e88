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
