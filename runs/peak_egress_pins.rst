Peak egress pins, grouped or spread
===================================

Runs ``place-02`` and ``place-03`` (``dwe_peak``, commit ``cb7c294``, the
second with an uncommitted change to ``flow/dwe_peak/pins.tcl``).

The first placement of the peak met timing at the slow corner with 44.1 ps to
spare, but the global route of the placed design found the tightest spot at
the upper corner of the lower map macro pair, right where the 133 egress pins
stood packed in one ordered group::

  [INFO GRT-9011] Tightest area (18.2, 144.8) (20.5, 147.1) um: 112% of what
  detailed routing can fill; 15.7% of the die is above 100%.

We tried the egress pins free within the gap between the macro pairs, so that
the placer could spread them. That made things worse: the congestion moved
to the same corner of the lower pair and grew, and the worst slack dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Egress pins
     - WNS (ps)
     - Overflow (tracks)
     - Tightest spot
   * - ``place-02``
     - one ordered group
     - 44.1
     - 109
     - 112%
   * - ``place-03``
     - spread over the gap
     - 26.4
     - 2,369
     - 138%

We kept the ordered group, which also gives the top a bus in bit order. The
congestion count of the peak moves a lot between placements of the same
floorplan (3,609 tracks in ``place-07``). A trial detailed route of
``place-07`` closed with no violation, so we read these figures as a warning
about the narrow logic strip (about 20 um beside the macro column), not as a
failure. The vertical layers carry most of it (M3 at 56% usage): the egress
buffer is pulled apart towards the map macros at both ends of the column, and
its data runs back to the pins in the middle. This is open and is watched at
global route after the clock tree, where hold buffers add cells.
