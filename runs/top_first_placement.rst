First top placement
===================

Runs ``place-08`` (commit ``db8771d``) and ``place-09`` (commit ``12e4e4d``),
``dwe_top`` with the partitions' views written from their placed databases
(``make abstract-dwe_lane abstract-dwe_peak``). All figures at the top rest on
those views and on the typical-only SRAM view, so they are estimates.

The first top placement missed setup by 34 ps with 48 failing endpoints, all
of them ``scan_en`` paths::

  u_station_west.cell_first[1]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  914.9  949.0  -34.0 (VIOLATED)
  u_lane2/scan_en (dwe_lane)            662.1  676.2  -14.0 (VIOLATED)

The flow leaves ``scan_en`` free (``SDC_FREE_SCAN_EN``) so that shift paths
get hold repair, and the func constraints still give it a 400 ps input delay.
At the partitions' ``scan_en`` pins the partitions' own 500 ps budget leaves
the top 100 ps for a net that reaches every corner of the die. Sign-off holds
``scan_en`` at 0 in func mode, so these paths never count there, and in shift
mode the period is 10 ns. The placed report now also gives the worst slack of
the paths that ``scan_en`` does not start (``setup_wns_without_scan_en``).
Taking ``scan_en`` out of the func setup checks in the flow is a question for
the constraints.

The picture showed the ingress pins at the upper end of their 120 um window
on the west edge, with the ingress logic strung out between them and the
spine. We narrowed the window to 24 um either side of the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Ingress pin window
     - WNS (ps)
     - TNS (ps)
     - WNS without scan_en (ps)
     - Hold (ps)
   * - ``place-08``
     - spine +/- 60 um
     - -34.0
     - -380.4
     - 141.8
     - 15.9
   * - ``place-09``
     - spine +/- 24 um
     - 23.6
     - 0.0
     - 143.2
     - 14.9

The worst functional path of ``place-09`` is a lane's ``scan_out`` to its top
port (143.2 ps), and the worst register-to-register path has 156 ps. Clocks
are ideal at this stage.
