First runs of the project's checks
==================================

We ran ``make -k checks`` at commit ``cc39572`` on the layouts of each
level's second sign-off run (``build/signoff/LEVEL``). That run signed off
the peak and failed the lane (mutants, gate-level simulation) and the top
(gate-level simulation, crossings, IR, DRC, slack, electrical, levels). The
top's constraints were those of ``36d0316``. The whole set took 7 minutes 38
seconds on 4 threads, most of it in the clock and flat timing sessions. It
failed on the lane clock pin latency of ``u_lane1`` and ``u_lane3`` and on
one flat hold path at the top. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``check-scan-dwe_lane``
     - pass
     - 4 chains of 622, 623, 622 and 623 flops, 2,490 of 2,490
   * - ``check-scan-dwe_peak``
     - pass
     - 4 chains of 758, 759, 758 and 759 flops, 3,034 of 3,034
   * - ``check-scan-dwe_top``
     - pass
     - 25 chains, 14,261 of 14,261 flops, the top's own four of 286 and 287
       on ``clk`` and one of 121 on ``clk_reg``
   * - ``check-outline``
     - pass
     - 356.4 x 236.6 um (1.506 to 1), widest plain channel 11.952 um (the
       spine), west strip 34.1 um with the aiding table
   * - ``check-vt``
     - pass
     - SLVT 9.8% (lane), 8.4% (peak), 3.2% (top), 8.8% of 86,291 cells
       over the chip
   * - ``check-layers``
     - pass
     - top supply on M8 (15,449 um) and M9 (15,326 um) only, partition views
       up to M5
   * - ``check-clocks``
     - FAIL
     - ``u_lane1`` and ``u_lane3`` clock pins 40 ps late at SS
   * - ``flat-timing``
     - FAIL
     - setup +43.4 ps, hold -0.3 ps (``func``, SS)

Clocks
------

Every flop lies within 20 ps of its level's mean arrival at both corners,
alone and flat. The partitions' clock pins, from the top with the
partitions' views (top) and flat from each instance's mean register arrival
(flat), are these, in ps at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed
     - Top
     - Flat
     - Result
   * - ``u_lane0/clk``
     - 120
     - 140.0
     - 140.6
     - pass
   * - ``u_lane1/clk``
     - 120
     - 162.3
     - 158.8
     - FAIL
   * - ``u_lane2/clk``
     - 120
     - 142.2
     - 144.1
     - pass
   * - ``u_lane3/clk``
     - 120
     - 160.2
     - 156.8
     - FAIL
   * - ``u_peak/clk``
     - 150
     - 153.5
     - 159.0
     - pass

The top's tree was built to bring the lane pins to 120 ps, but after routing
the eastern lanes sit about 20 ps behind the western ones and all four lie
late. The lanes' own insertion is 265.6 ps at SS, the peak's 194.2 ps, and
the top's registers have a mean arrival of 430.2 ps, the same as sign-off's
``clock_arrival_clk_func_SS_ns`` of the top. Over the whole chip the flops of
``clk`` spread over 102.7 ps at SS. The lanes' port slack below still holds
the late pins, with 34.7 ps of hold at FF as the least.

Flat timing
-----------

Worst slack through each port group, ``func`` mode, in ps. ``shift`` mode
passes with +413.2 ps of setup and +9.2 ps of hold at SS, and +661.4 and
+1.4 at FF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - whole design
     - all
     - 43.4
     - -0.3
     - 218.5
     - 3.1
   * - ``u_lane0``
     - ``cell_*``
     - 663.2
     - 103.6
     - 820.6
     - 37.9
   * - ``u_lane0``
     - ``res_*``
     - 364.8
     - 96.9
     - 625.9
     - 59.9
   * - ``u_lane1``
     - ``cell_*``
     - 592.7
     - 102.2
     - 791.1
     - 34.7
   * - ``u_lane1``
     - ``res_*``
     - 556.9
     - 119.9
     - 730.2
     - 71.0
   * - ``u_lane2``
     - ``cell_*``
     - 648.9
     - 102.4
     - 813.3
     - 36.2
   * - ``u_lane2``
     - ``res_*``
     - 431.0
     - 105.3
     - 656.8
     - 63.6
   * - ``u_lane3``
     - ``cell_*``
     - 478.0
     - 103.5
     - 732.0
     - 36.8
   * - ``u_lane3``
     - ``res_*``
     - 551.6
     - 130.0
     - 727.8
     - 73.9
   * - ``u_peak``
     - ``res_*``
     - 263.7
     - 199.1
     - 596.3
     - 87.5
   * - ``u_peak``
     - ``ctl_*``
     - 157.7
     - 433.1
     - 530.5
     - 211.8
   * - ``u_peak``
     - ``sts_*``
     - 418.1
     - 349.6
     - 677.7
     - 183.6
   * - ``u_peak``
     - ``eg_*``
     - 43.4
     - 72.6
     - 218.5
     - 43.4

The one miss lies in the top and crosses no partition port::

  u_station_east.res_metric[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  481.1  480.8   -0.3 (VIOLATED)
  Startpoint: scan_in[23] (input port clocked by clk)
   373.9  373.9   clock network delay (propagated)

The top's constraints count the port delays from the register nearest the
mean arrival of ``clk``. Flat, that mean takes in the partitions' 14,000
flops and falls from 430 ps to 374 ps, so the input at ``scan_in[23]``
starts 56 ps earlier than in the top's own run, where this path holds. A
hold buffer on that input, or a reference to the top's own registers, would
settle it.

Earlier runs
------------

On the first routed top (before ``36d0316``) flat timing found the
``clk_reg`` chain's ports timed on ``clk``, which made
``scan_in[24]`` to ``u_reg_frontend.port_wdata[27]`` a crossing under the
1,000 ps bound: -15.8 ps in ``func`` and -3,615.8 ps in ``shift`` at SS.
The top's sign-off run, started before that commit, shows the same path
(-0.040 ns and -3.64 ns). On the same lane, the layout tool's timer read
the setup WNS at 89.0 ps where sign-off and OpenSTA read 102.2 ps, and the
flat hold above at +2.4 ps, so the sessions now run in OpenSTA. The clock
arrivals agreed to within 5 ps.

Failing on bad inputs
---------------------

Each check was also run on a broken copy of its input, made in
``build/checks/broken``, and each exited 1.

Scan, one connection cut. The routed lane netlist with the ``SI`` of
``u_magnitude.metric[57]`` tied to ``1'b0``::

      1 clk        264  266      none  FAIL
  FAIL  chain 1 reaches no scan input or scan_out after 264 flops
  FAIL  359 scan flops on no chain, first \best_beat[4]$_DFF_P_ ...
  FAIL  chain 1 simulated none, expected 264

Scan, two connections swapped. The ``SI`` nets of ``u_magnitude.cand[118]``
(chain 1) and ``u_sums.cand[149]`` (chain 0) exchanged::

      0 clk        474  496      none  FAIL
      1 clk        771  777      none  FAIL
  FAIL  chain 0 ends at scan_out[1]
  FAIL  chain 1 ends at scan_out[0]

Outline. The top's DEF with the die widened to 400 um and ``u_peak`` moved
8 um east::

  FAIL  outline          400.000 x 236.592 um, 1.691 to 1 (target 1.45 to 1.55)
  FAIL  channel x 311.904 to 324.224       12.320 um (between columns, at most 12.0)

Threshold mix. The lane's DEF with 3,500 LVT cells renamed to SLVT::

  dwe_lane     14878    9927    4951      0       33.3%  FAIL

Layers. The top's M9 straps moved to M7, and an M6 obstruction added to the
lane's view::

  FAIL  dwe_top mesh                 supply M8 15449 um, M9 0 um, and no other net there
  FAIL  dwe_lane view obstructions   M1 M2 M3 M4 M5 M6, above M5: M6

Clocks and flat timing. The placed top (``CHECK_STAGE_dwe_top=placed``),
which has no clock tree yet, with placement-estimated parasitics::

  FAIL  dwe_top   SS  u_lane0/clk latency    3215.1 ps, assumed 120 ps (within 30)
  clocks: 14 of the checks failed
  func  SS     dwe_top  all              -443.7   -65342.3    -726.7  -422756.0
  flat timing: 55 negative or missing slacks

Not checked
-----------

``doc/budgets.rst`` asks that the top clock its bus stations within 30 ps
of the mean arrival at the partition registers behind them. The clock check
reports both means (the top's 430.2 ps against 406 to 424 ps at the lanes and
353 ps at the peak) but does not pair stations with partitions, so that rule
is not judged. The flat table rests on the macros' typical-only views, with
their 10% derate, and is an estimate for every path through an SRAM.
