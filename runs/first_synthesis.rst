First synthesis
===============

The three levels were synthesized from the RTL of commit 4ea8215 with
``make synth-LEVEL``, at the slow corner with LVT and SLVT cells and the
``func`` constraints (1.0 GHz). The top was built with the lanes and the peak
as black boxes. Synthesis spends every picosecond it does not need on area,
so the slack at 1 GHz comes out near zero on every level. To see the real
margin we also built each level for speed, with the period left free. Both
figures rest on synthesis's own estimate of the layout and on the
typical-only macro views, so they are estimates.

Results
-------

Cells include the macros (and, at the top, the five partitions). Slack is
given as synthesis's layout estimate, then as its ideal-clock report.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - SLVT
     - Slack at 1 GHz (ps)
     - Period for speed (ps)
   * - ``dwe_lane`` (``STATES`` = 8)
     - 11,515
     - 2,490
     - 1,661
     - 5,504
     - 9.9%
     - 0, +7.8
     - 715
   * - ``dwe_lane`` (``STATES`` = 4)
     - 6,604
     - 1,513
     - 955
     - 2,752
     - 7.1%
     - 1, +33.1
     - not built
   * - ``dwe_peak``
     - 12,796
     - 3,034
     - 2,063
     - 1,376
     - 3.6%
     - 0, +28.6
     - 816
   * - ``dwe_top``
     - 4,239
     - 1,267
     - 636
     - 688
     - 2.0%
     - 8, +111.5
     - 525

Every flop maps to ``DFFHQNx1`` to ``x3``, ready for the scan swap, and the
SLVT share is far below the 28% limit. ``make equiv-LEVEL`` proved each
netlist equal to its RTL (exit 0, under 5 s each). At the top the reference
holds one x constant, so that job runs with ``golden_x: dont_care``.

Lane size
---------

With ``STATES`` = 8 the lane has 11,515 cells and with 4 it has 6,604, so 8
is the nearer to the planned 21,000 (9,485 short against 14,396). Neither
comes close. The layout adds hold buffers at the macro inputs (about five on
each of some 550 pins) and has grown cell area by 8 to 24% on this kit, which
puts a placed lane near 15,000 to 17,000 cells. The lane floorplan, planned
from about 2,700 um2 of cells, has room to shrink once placement confirms
the count. The RTL default stays at 8.

Longest paths
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Path that sets the period for speed
     - Its delay (ps)
   * - lane
     - ``u_sums.cand`` to ``u_magnitude.metric`` (absolute values, larger
       and half the smaller, 16 bits)
     - 640
   * - lane
     - ``rst`` to the enables of the 23 clock gates
     - 530
   * - peak
     - ``u_sort.sorted_metric`` and ``u_list.entry_metric`` to
       ``u_list.entry_*`` (the list merge)
     - 690
   * - top
     - ``u_ingress.head_data`` to ``u_ingress.beat_i`` (scaling)
     - 470
   * - top
     - ``u_aiding.returned_target`` to ``u_aiding.now_bit``
     - 460

None of these needs an RTL change for 1 GHz. The list merge is the
tightest, with about 180 ps to spare at speed, and it is the one loop that
cannot be pipelined, so the peak floorplan should keep the sorter compact as
planned. At 1 GHz the area-driven builds put the lane's record adders
(``record_odd_*`` to ``u_sums.cand``) and the peak's merge on the period.

Early sign-off
--------------

``signoff run signoff/LEVEL.toml --early build/synth/LEVEL/synth.v`` judges
the constraints on these netlists. With the configurations as committed,
the lane and the peak pass ``lock``, ``constrained`` and ``exceptions`` and
fail ``sdc`` only because the configurations give no ``[[timing.port]]``
entry for the partition ports. With entries that carry the budgets of
``doc/budgets.rst`` (and the scan ports at 50% of the period, 40% at the
top), ``sdc``, ``constrained`` and ``exceptions`` pass on all three levels.
The top has no configuration of its own yet. Its entries for the west, east
and north ports are locked for ``func`` only, so the top also needs entries
for those ports in ``shift``.

Not checked
-----------

Synthesis does not time hold, and the port budgets, skew and clock latency
are only judged on a placed layout.
