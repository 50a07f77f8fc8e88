Gap between neighbouring macros
===============================

Runs ``route-04`` (``dwe_peak``) and ``route-05`` (``dwe_lane``), commit
``cb7c294``, then ``place-06`` and ``place-07`` at commit ``98a9e33``.

To see whether the floorplans route at all, we took both partitions through
the clock tree, global and detailed routing once (the flow's ``route`` target,
outside ``place-LEVEL``). Both left M4 spacing faults between macros that
stood next to each other:

.. code-block:: text

  violation type: Metal Spacing
    srcs: net:_03067_ inst:u_map.g_lane\[0\].u_sram.u_macro
    bbox = (24.0300, 43.1040) - (24.0540, 43.1520) on Layer M4

  violation type: Metal Spacing
    srcs: inst:u_records.g_bank\[0\].g_macro\[1\].u_sram.u_macro
          inst:u_records.g_bank\[1\].g_macro\[0\].u_sram.u_macro
    bbox = (67.7840, 10.6560) - (67.8240, 94.6560) on Layer M4

In the peak the map macros were stacked with no gap, and the wire to the
lowest pin of the upper macro (``rd_out[0]``, 0.048 um above its edge) came
too close to the M4 obstruction of the lower one. In the lane the two middle
macros stood back to back 0.04 um apart, after snapping to the site grid, and
their M4 obstructions broke the spacing rule between them.

``flow/floorplan.py`` now keeps 0.48 um between neighbouring macros in both
partitions. The lane's logic regions lose 0.24 um each (32.83 um wide now).

.. list-table::
   :header-rows: 1

   * - Level
     - Before (faults)
     - After (faults)
     - Placed WNS after (ps)
   * - ``dwe_lane``
     - 1
     - 0
     - 44.3
   * - ``dwe_peak``
     - 2
     - 0
     - 43.0

The trial routes ran without the partitions' final constraints on the clock
tree and are not sign-off runs. Timing after routing was not examined.
