Peak congestion and a wider logic strip
=======================================

The peak's global route ends with 1,944 gcell edges over the derated
capacity (2,885 tracks). No edge is short of free tracks, and detailed
routing finishes clean. The derated capacity takes 25% off each of
M2 to M5. The crowding sits in the 22.7 um logic strip beside the lower pair
of map macros::

  [INFO GRT-9010] 1944 gcell edges exceed the adjusted capacity by 2885 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (21.7, 84.4) (23.9, 86.6) um: 140% of what detailed routing can fill; 17.3% of the die is above 100%.

We tried a wider peak, with the macro column kept on the east edge and the
whole gain given to the logic strip. Each trial ran the peak from its
floorplan to global route on the rebudgeted constraints, in
``build/flow/trial`` (setup after the repair at global route, with
``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Peak width (um)
     - Logic strip (um)
     - Utilization
     - Edges over the derated capacity
     - Setup WNS at global route (ps)
   * - 33.696
     - 22.7
     - 51.5%
     - 1,944
     - -1.6
   * - 37.584
     - 26.6
     - 45.8%
     - 100
     - +11.2
   * - 39.744
     - 28.8
     - 43.1%
     - 9
     - +44.8
   * - 40.608
     - 29.7
     - 42.1%
     - 21
     - +61.7

At 39.7 um the full flow reached +54.9 ps of setup at the end (+16.9 ps at
33.7 um). The derated overflow is therefore a matter of the strip's width,
and a strip some 6 um wider removes nearly all of it with better timing.

We do not take it. The requirements fix the start utilization of every
partition at 52%, and ``make check-dwe_peak`` holds the placed peak to it,
so the wider strip was withdrawn and the peak stays at 33.696 x 232.2 um.
Nothing fails at this width: global routing leaves no edge short of free
tracks, detailed routing ends with no violation, and the peak passes its
sign-off (``routing`` and ``drc`` included). The derated figure stays in
``runs.csv`` as a measure of how hard detailed routing has to work here.

A second trial in the other direction, M5 pin straps every 2.7 um in both
partitions to halve each strap's share of the current at the top, made the
peak's global route fail (``GRT-0116``, 20.3% of the die above 100% and 5
edges short of free tracks), as M5 is the peak's top routing layer. That
grid is not used either.
