Partition budgets
=================

Every partition port of Namangan-DWE is registered at both ends: a top bus
station flop on one side, a flop right at the partition edge on the other. A
port path therefore holds one clock-to-output, the wire between the two
levels, a port buffer and one setup time, and the 1,000 ps period is shared
out between the level that owns the wire and the level that owns the
register. The constraints are in ``constraints/`` (one file per level, both
modes), and this page derives their numbers. The top's own port budgets are
locked by the specification and are not repeated here.

The four lane instances share one constraint set, so every lane budget is
set by the lane that lies farthest from the other end of its ports. The peak
has a set of its own.

Floorplan assumptions
---------------------

We work from the first floorplan, with the die at about 378 x 252 um and x
counted from the west edge:

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - west strip (ingress, sequencer, aiding table)
     - 0 to 30
     - 0 to 252
   * - ``u_lane0`` and ``u_lane2``
     - 36 to 176
     - 4 to 120 and 132 to 248
   * - ``u_lane1`` and ``u_lane3``
     - 188 to 328
     - 4 to 120 and 132 to 248
   * - bus spine
     - 30 to 340
     - 120 to 132
   * - ``u_peak``
     - 340 to 374
     - 0 to 252

Lane pins face the spine. We assume the ``cell_*`` pins sit in the west half
of the lane's spine edge and the ``res_*`` pins in the east half, so that the
near lanes are short on both sides. The west bus stations sit at the west end
of the spine and the east bus stations next to the peak. The sequencer and
the core reset register stay in the west strip.

Figures
-------

All figures are at the slow corner (SS, 0.63 V, 100 C, LVT) and were read
with the timer on a buffered test chain with the platform's signal wire
(32 ohm and 0.17 fF per um):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - flop clock-to-output (DFFHQNx2 into a repeater)
     - 60 ps
   * - repeated wire (BUFx4 to BUFx6f every 100 um)
     - 0.8 ps/um
   * - flop setup
     - 20 ps
   * - port buffer
     - 25 ps
   * - allowance for the two levels' mean clock arrivals to differ
     - 30 ps
   * - late derate on cells and wires
     - 5%
   * - setup uncertainty
     - 30 ps

Inside a partition an input needs a port buffer, a few um of wire and the
flop's setup, about 70 ps with derate. An output needs the flop's
clock-to-output, the port buffer and a few um of wire, about 95 ps.

Outside, an input needs the station's clock-to-output plus the wire, derated,
plus the skew allowance. An output needs the wire plus the station's setup,
derated, plus the allowance. For example, the lane inputs come from the west
stations to the pins of ``u_lane1`` and ``u_lane3``, about 230 um away with
the detour round the pins, which gives (60 + 0.8 x 230) x 1.05 + 30 = 286 ps.

Whatever the period leaves after the uncertainty and both needs is split
evenly between the two sides, and the budget (the port delay) is the outside
need plus half of that spare, rounded down to 10 ps. For the lane inputs the
spare is 1,000 - 30 - 286 - 70 = 614 ps, so the budget is 286 + 307 = 593 ps,
and we write 590 ps.

First budgets
-------------

These are the budgets that the partitions were first laid out with. The
section after the next one replaces them with figures from flat timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Far end
     - Wire (um)
     - Outside (ps)
     - Inside (ps)
     - First budget (ps)
   * - lane
     - ``cell_*``, ``rst_n`` in
     - west station to ``u_lane1`` and ``u_lane3``
     - 230
     - 286
     - 70
     - 590
   * - lane
     - ``res_*`` out
     - ``u_lane0`` and ``u_lane2`` to the east station
     - 225
     - 240
     - 95
     - 550
   * - peak
     - ``res_*`` in
     - east station to the peak's spine pins
     - 60
     - 143
     - 70
     - 520
   * - peak
     - ``ctl_*``, ``rst_n`` in
     - sequencer and reset register in the west strip
     - 370
     - 404
     - 70
     - 650
   * - peak
     - ``sts_*`` out
     - to the sequencer in the west strip
     - 370
     - 362
     - 95
     - 610
   * - peak
     - ``eg_ready`` in, ``eg_*`` out
     - the top's east ports
     - 10
     - 565
     - 70, 95
     - 570

The egress ports are the exception to the even split. Their outside share is
fixed by the specification's 500 ps at the top's east edge, to which we add
the top's port buffer and about 10 um of wire (35 ps with derate) and the 30
ps allowance, rounded up to 570 ps. The peak keeps 400 ps for its side.

Every ``-min`` port delay is 0. Each level then repairs hold as if the other
side took no time at all, which costs a few hold buffers at the partition
inputs and leaves no hold budget to argue about.

The scan ports get half a period on each side of a partition (500 ps in
``func``, 5,000 ps in ``shift``) and 40% of the period at the top's south
edge. ``scan_en`` is held by case analysis in both sign-off modes, so its
delay only counts in the layout flow, which leaves it free.

Clock latency at the partition pins
-----------------------------------

The top's tree starts at the die centre, fed from the ``clk`` port on the
north edge. To a lane clock pin in the middle of its spine edge that is about
126 um down and 85 um across, and to the peak's pin near the spine about 126
um and 151 um. On M5 with large clock buffers, at about 0.5 ps/um and one
input buffer, this gives the assumed source latencies of the constraints:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock wire (um)
     - First assumed latency at the ``clk`` pin (ps)
   * - lane (all four)
     - 210
     - 120
   * - peak
     - 277
     - 150

The top's tree could not deliver them. Its root sits at the die centre,
118 um below the ``clk`` port, and the port's own driver brings the edge
there at about 130 ps at SS. The tree hook
(``flow/dwe_top/clock_partitions.tcl``) read the lane pins at 177 to 183 ps
and the peak's at 222 ps on placement estimates. With the rebudget below,
the constraints assume 185 ps at every lane pin and 225 ps at the peak's.

The hook still pads each branch towards these targets, but the extracted
routes are faster than its estimates, and by different amounts on the near
and far lanes. A stage on the routed top (``5_4_latency_eco``,
``flow/dwe_top/latency_eco.tcl``) therefore extracts the routes, measures
every partition pin and the top's register tree, and adds, removes or sizes
delay buffers, aiming for 1 ps, until no size comes closer
(``runs/top_clock_latency.rst``). In the release build it stopped after
four rounds with the lane pins at 184.3 to 189.5 ps and the peak's at
227.2 ps on its own extraction. Sign-off's extraction reads the pins a few
ps later, and ``make check-clocks`` on the release layouts (``signoff-38``,
commit ``ab1293d``) gives:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed (ps)
     - SS (ps)
     - FF (ps)
   * - ``u_lane0/clk``
     - 185
     - 192.5
     - 110.1
   * - ``u_lane1/clk``
     - 185
     - 185.2
     - 104.4
   * - ``u_lane2/clk``
     - 185
     - 191.8
     - 109.7
   * - ``u_lane3/clk``
     - 185
     - 187.0
     - 105.6
   * - ``u_peak/clk``
     - 225
     - 230.4
     - 135.5

Every pin is within the 30 ps allowance at SS, and the lanes spread over
7.3 ps. The pins are judged at SS alone. The constraints carry one latency
for all corners, while a buffered tree takes about 0.57 of its SS delay at
FF, so no tree meets one figure at both. Since the budgets count from the
mean arrival, the FF figure moves no budget. The top must also clock its bus
stations close to the mean arrival at the partition registers behind them
(the pin latency plus the partition's own tree), within the same allowance.

Rebudget from flat timing
-------------------------

The partitions were laid out and signed off on the first budgets, and the
whole chip was then timed flat (``make flat-timing``) on the sign-off
outputs of all three levels, with every level's extracted parasitics. That
gives, for each port group of each instance, the slack of the whole path from
the register on one side to the register on the other. The partition's own
sign-off gives the slack of its side alone, against the budget. The
difference is what the top's side has left of its budget, at that instance.

We split each group's flat slack evenly between the two sides, at the
instance where it is least, and rounded the budget to 10 ps. The lanes share
one set, so the lane that is worst for a group sets its budget, and the
other three keep more than that on the top's side (up to 157 ps more for
``cell_*`` and 133 ps for ``res_*``). All figures are at SS in ``func``
mode, where every group binds. FF setup has at least 218 ps everywhere, and
hold does not depend on these budgets (every ``-min`` delay stays 0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Before (ps)
     - Partition side slack (ps)
     - Top side left (ps)
     - After (ps)
     - Reason
   * - lane ``cell_*``, ``rst_n`` in
     - 590
     - 185.4
     - 306.3 (``u_lane3``)
     - 530
     - 60 ps to the lane, which had 121 ps less than the top
   * - lane ``res_*`` out
     - 550
     - 234.8
     - 125.2 (``u_lane0``)
     - 600
     - 55 ps to the top, which had 110 ps less, on the 225 um from
       ``u_lane0`` to the east station (rounded to 50)
   * - peak ``res_*`` in
     - 520
     - 177.5
     - 83.8
     - 570
     - 50 ps to the top, which had 94 ps less
   * - peak ``ctl_*``, ``rst_n`` in
     - 650
     - 35.2
     - 126.3
     - 600
     - 50 ps to the peak, which had 91 ps less (the tightest group inside)
   * - peak ``sts_*`` out
     - 610
     - 176.5
     - 236.7
     - 580
     - 30 ps to the peak, which had 60 ps less
   * - peak ``eg_*``
     - 570
     - 48.1
     - 0
     - 570
     - none, the specification's 500 ps at the east edge sets the top side

The assumed clock latency moved with it, from 120 to 185 ps at the lane pins
and from 150 to 225 ps at the peak's, the latencies that the top's tree hook
read (see above). The budgets count from the mean arrival at each level's
registers, so the latency itself shifts no budget, but the top's tree and
``check-clocks`` are held to it. This was the one rebudget, and the layouts
were then closed on these figures.

Flat slack, worst per port group, ``func`` mode, in ps, before the rebudget
(sign-off layouts of the lane and peak at commit ``02b1c37`` and of the top
at ``9ae752c``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 648.5
     - 121.4
     - 809.1
     - 52.9
   * - ``u_lane0``
     - ``res_*``
     - 360.0
     - 91.9
     - 620.8
     - 60.0
   * - ``u_lane1``
     - ``cell_*``
     - 599.3
     - 98.0
     - 789.4
     - 30.8
   * - ``u_lane1``
     - ``res_*``
     - 493.4
     - 106.1
     - 697.2
     - 59.7
   * - ``u_lane2``
     - ``cell_*``
     - 630.2
     - 124.6
     - 799.5
     - 53.4
   * - ``u_lane2``
     - ``res_*``
     - 411.0
     - 100.2
     - 646.3
     - 66.1
   * - ``u_lane3``
     - ``cell_*``
     - 491.7
     - 106.6
     - 735.6
     - 38.5
   * - ``u_lane3``
     - ``res_*``
     - 487.9
     - 105.7
     - 694.0
     - 59.1
   * - ``u_peak``
     - ``res_*``
     - 261.3
     - 200.7
     - 589.5
     - 87.4
   * - ``u_peak``
     - ``ctl_*``
     - 161.5
     - 434.2
     - 545.1
     - 225.1
   * - ``u_peak``
     - ``sts_*``
     - 413.2
     - 362.1
     - 673.7
     - 190.4
   * - ``u_peak``
     - ``eg_*``
     - 47.8
     - 67.1
     - 217.9
     - 39.6
   * - whole design
     - all
     - 47.8
     - 1.8
     - 217.9
     - 1.3

``shift`` mode passed with +461.1 ps of setup and +15.6 ps of hold at SS,
and +692.8 and +6.6 at FF.

After the rebudget, on the sign-off layouts of all three levels rebuilt on
these budgets (``signoff-27`` to ``signoff-29``, commit ``fd9244a``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 607.0
     - 132.6
     - 796.9
     - 60.6
   * - ``u_lane0``
     - ``res_*``
     - 412.0
     - 107.9
     - 644.8
     - 69.1
   * - ``u_lane1``
     - ``cell_*``
     - 580.2
     - 110.5
     - 768.9
     - 45.1
   * - ``u_lane1``
     - ``res_*``
     - 548.9
     - 105.5
     - 726.0
     - 59.9
   * - ``u_lane2``
     - ``cell_*``
     - 588.6
     - 141.7
     - 787.7
     - 66.3
   * - ``u_lane2``
     - ``res_*``
     - 446.2
     - 105.4
     - 665.1
     - 65.3
   * - ``u_lane3``
     - ``cell_*``
     - 487.7
     - 123.0
     - 730.0
     - 54.7
   * - ``u_lane3``
     - ``res_*``
     - 542.5
     - 113.2
     - 722.3
     - 67.7
   * - ``u_peak``
     - ``res_*``
     - 303.0
     - 170.9
     - 626.8
     - 71.3
   * - ``u_peak``
     - ``ctl_*``
     - 186.8
     - 401.1
     - 547.2
     - 203.1
   * - ``u_peak``
     - ``sts_*``
     - 359.0
     - 399.7
     - 642.2
     - 209.4
   * - ``u_peak``
     - ``eg_*``
     - 55.6
     - 49.6
     - 215.5
     - 34.8
   * - whole design
     - all
     - 29.8
     - 4.6
     - 215.5
     - 2.4

``shift`` mode passes with +441.7 ps of setup and +23.2 ps of hold at SS,
and +677.4 and +6.1 at FF. Every lane group holds at least 412 ps of setup
and 45 ps of hold flat, the peak's groups at least 55.6 and 34.8 ps, and the
least slack of the chip (+29.8 ps setup at SS, +2.4 ps hold at FF) lies
away from the partition ports.

The after columns are renewed from the release layouts (``signoff-36``
to ``signoff-38``, commit ``ab1293d``, ``make checks`` in the same clone).
These layouts carry the peak's new floorplan, the spare cells and the top's
routed-latency stage, on the same budgets. The table above, from
``signoff-27`` to ``signoff-29``, stays as the first after-figures.

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 618.7
     - 106.9
     - 770.9
     - 61.9
   * - ``u_lane0``
     - ``res_*``
     - 349.9
     - 153.9
     - 644.9
     - 70.9
   * - ``u_lane1``
     - ``cell_*``
     - 587.3
     - 123.3
     - 754.0
     - 67.9
   * - ``u_lane1``
     - ``res_*``
     - 572.6
     - 99.9
     - 766.2
     - 39.0
   * - ``u_lane2``
     - ``cell_*``
     - 618.8
     - 113.6
     - 767.5
     - 65.5
   * - ``u_lane2``
     - ``res_*``
     - 413.1
     - 135.6
     - 673.7
     - 61.3
   * - ``u_lane3``
     - ``cell_*``
     - 507.3
     - 121.2
     - 709.5
     - 67.5
   * - ``u_lane3``
     - ``res_*``
     - 565.6
     - 88.8
     - 762.0
     - 33.4
   * - ``u_peak``
     - ``res_*``
     - 388.4
     - 144.5
     - 660.8
     - 65.2
   * - ``u_peak``
     - ``ctl_*``
     - 230.7
     - 334.4
     - 574.2
     - 201.7
   * - ``u_peak``
     - ``sts_*``
     - 396.6
     - 374.4
     - 674.8
     - 184.7
   * - ``u_peak``
     - ``eg_*``
     - 101.8
     - 19.8
     - 262.9
     - 8.5
   * - whole design
     - all
     - 72.9
     - -6.8
     - 262.9
     - -5.5

Every lane group holds at least 349.9 ps of setup and 33.4 ps of hold flat,
and the peak's groups at least 101.8 and 8.5 ps (``eg_*``). In ``shift``
mode the whole design has +253.6 ps of setup and +24.6 ps of hold at SS,
and +570.2 and +6.0 ps at FF.

The whole design fails hold in ``func`` mode, away from the partition
ports, so ``make flat-timing`` fails on these layouts. At both corners the
worst path runs from the top's ``scan_in[23]`` port through two input
buffers to the scan input of ``u_station_west.g_lane[1].value_q[4]``, at
-6.8 ps at SS and -5.5 ps at FF. Flat at SS, the port's reference register
is clocked at 383.2 ps and the station flop at 470.0 ps, and the port's
minimum delay is 0. At FF three ingress registers fail as well
(``u_ingress.spare_data[104]`` at -1.0 ps), for a total of -8.1 ps. In the
top's own sign-off every hold path passes (``signoff-38``, +5.8 ps at FF),
and the integrated build at ``e8db814`` passed flat with 3.4 ps of hold to
spare at FF (``signoff-33`` to ``signoff-35``).

The release 1.1 build closes it (``signoff-39`` to ``signoff-41``, commit
``9427057``, ``make checks`` in the same clone). Its lane and peak are the
release 1.0 layouts byte for byte; the top's flow now repairs its ``clk``
inputs' hold with 30 ps to spare (see "Modes and the layout flow" below),
on the same budgets. Flat timing passes in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 619.3
     - 107.5
     - 770.4
     - 62.6
   * - ``u_lane0``
     - ``res_*``
     - 372.2
     - 147.0
     - 653.4
     - 69.9
   * - ``u_lane1``
     - ``cell_*``
     - 596.7
     - 118.2
     - 757.0
     - 66.8
   * - ``u_lane1``
     - ``res_*``
     - 567.2
     - 96.1
     - 765.1
     - 36.1
   * - ``u_lane2``
     - ``cell_*``
     - 618.6
     - 112.5
     - 767.2
     - 65.3
   * - ``u_lane2``
     - ``res_*``
     - 427.6
     - 142.1
     - 683.0
     - 64.9
   * - ``u_lane3``
     - ``cell_*``
     - 510.6
     - 118.5
     - 709.7
     - 66.6
   * - ``u_lane3``
     - ``res_*``
     - 560.9
     - 98.8
     - 760.2
     - 38.4
   * - ``u_peak``
     - ``res_*``
     - 381.9
     - 142.9
     - 657.6
     - 65.2
   * - ``u_peak``
     - ``ctl_*``
     - 234.3
     - 385.4
     - 567.0
     - 205.7
   * - ``u_peak``
     - ``sts_*``
     - 382.8
     - 384.5
     - 667.1
     - 192.2
   * - ``u_peak``
     - ``eg_*``
     - 96.9
     - 23.0
     - 261.9
     - 9.5
   * - whole design
     - all
     - 72.9
     - 17.6
     - 261.9
     - 5.6

Every lane group holds at least 372.2 ps of setup and 36.1 ps of hold flat,
and the peak's groups at least 96.9 and 9.5 ps (``eg_*``). The whole
design's worst hold, +5.6 ps at FF, is the top's ``reg_wdata[2]`` input on
``clk_reg``, as in the top's own sign-off. In ``shift`` mode the whole
design has +231.5 ps of setup and +23.5 ps of hold at SS, and +563.1 and
+5.6 ps at FF.

The release 1.2 build (``signoff-42`` to ``signoff-44``, commit
``c369016``, ``make checks`` in the same clone) changes no budget. Its hold
repair aims at the margins alone, without the padding of release 1.1
(``runs/hold_recovery.rst``), so hold flat sits closer to those margins.
Flat timing passes in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 730.4
     - 66.3
     - 844.6
     - 28.9
   * - ``u_lane0``
     - ``res_*``
     - 352.5
     - 110.6
     - 627.2
     - 65.5
   * - ``u_lane1``
     - ``cell_*``
     - 659.7
     - 73.4
     - 821.3
     - 24.5
   * - ``u_lane1``
     - ``res_*``
     - 527.4
     - 65.8
     - 724.2
     - 41.5
   * - ``u_lane2``
     - ``cell_*``
     - 714.9
     - 65.0
     - 835.9
     - 24.6
   * - ``u_lane2``
     - ``res_*``
     - 402.0
     - 158.4
     - 647.9
     - 94.4
   * - ``u_lane3``
     - ``cell_*``
     - 556.1
     - 69.0
     - 761.0
     - 18.3
   * - ``u_lane3``
     - ``res_*``
     - 524.8
     - 73.3
     - 721.0
     - 45.0
   * - ``u_peak``
     - ``res_*``
     - 452.1
     - 73.7
     - 715.1
     - 13.0
   * - ``u_peak``
     - ``ctl_*``
     - 303.8
     - 318.0
     - 633.5
     - 157.8
   * - ``u_peak``
     - ``sts_*``
     - 344.9
     - 418.0
     - 640.0
     - 221.4
   * - ``u_peak``
     - ``eg_*``
     - 52.8
     - 52.6
     - 245.3
     - 25.0
   * - ``dwe_top`` (own ports)
     - ``ig_*``
     - 207.7
     - 93.7
     - 383.4
     - 48.5
   * - ``dwe_top`` (own ports)
     - ``eg_*``
     - 52.8
     - 52.6
     - 245.3
     - 25.0
   * - ``dwe_top`` (own ports)
     - ``reg_*``
     - 5304.5
     - 23.7
     - 5385.4
     - 6.0
   * - ``dwe_top`` (own ports)
     - ``scan_in*``
     - 167.0
     - 79.5
     - 343.3
     - 56.2
   * - ``dwe_top`` (own ports)
     - ``scan_out*``
     - 158.1
     - 116.0
     - 335.2
     - 43.5
   * - whole design
     - all
     - 52.8
     - 12.3
     - 245.3
     - 5.2

Every lane group holds at least 352.5 ps of setup and 18.3 ps of hold flat,
the peak's groups at least 52.8 and 13.0 ps, and the top's own groups at
least 6.0 ps of hold (``reg_*``, on ``clk_reg``). The whole design's worst
hold, +5.2 ps at FF, equals the top's own worst in ``signoff-44``. In ``shift``
mode the whole design has +263.9 ps of setup and +22.6 ps of hold at SS,
and +583.2 and +5.2 ps at FF.

No second rebudget was made.

Drivers and loads
-----------------

Partition inputs are driven by a ``BUFx2_ASAP7_75t_L``, which stands for the
top's last repeater. Partition outputs see 10 fF, the top's first repeater
within about 50 um of the pin (50 x 0.17 + 1.3 fF). The peak's egress outputs
see the top's 5 fF, as they reach the die edge through one port buffer.

Modes and the layout flow
-------------------------

Each file in ``constraints/`` serves both modes. It takes the mode from
``SIGNOFF_MODE`` when sign-off reads it, else from the environment variable
``SDC_MODE`` (``func`` by default). ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift``. The layout flow sets ``SDC_FREE_SCAN_EN`` to leave it
free, so that repair sees the shift paths too. After the clock tree is
built, the flow sets ``::clock_tree_built`` to 1 and reads the file again, so
that every port delay counts from the register nearest the mean clock
arrival.

The top's flow also sets ``SDC_INPUT_HOLD_MARGIN`` to 30 (ps). The top's
file then counts the hold budget of the ``clk`` inputs that its own
registers capture (``ig_valid``, ``ig_data``, ``ig_tag``, ``scan_en`` and
``scan_in[0]`` to ``scan_in[23]``) from 30 ps before the mean arrival, so
that repair gives these inputs 30 ps more hold than the budget asks.
Sign-off and the flat run read the budget itself (``-min 0``). The reason
is the flat run's reference: read on the whole chip, ``at_mean_arrival
clk`` averages over the partitions' registers too, and on the release 1.0
layouts that mean was 24 ps (SS) and 19 ps (FF) earlier than the mean over
the top's own registers, which the top's sign-off uses. ``reg_*`` and
``scan_in[24]`` count from ``clk_reg``, whose registers are all the top's,
and ``eg_ready`` is captured inside the peak, whose port group holds flat,
so they keep the budget as it is.

Revision B
----------

Revision B's metal-only change keeps revision A's partitions, constraint
sets and budgets. In the release 1.8 build, flat timing on revision B's top
with revision A's lane and peak (``signoff-89``, ``signoff-90`` and
``signoff-92``, ``make checks-revb`` in the same clone) passes in both modes
at both corners. Worst slack per port group in ``func`` mode, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 730.4
     - 66.3
     - 844.6
     - 28.9
   * - ``u_lane0``
     - ``res_*``
     - 352.5
     - 110.6
     - 627.2
     - 65.5
   * - ``u_lane1``
     - ``cell_*``
     - 659.7
     - 73.4
     - 821.3
     - 24.5
   * - ``u_lane1``
     - ``res_*``
     - 527.4
     - 65.8
     - 724.2
     - 41.5
   * - ``u_lane2``
     - ``cell_*``
     - 714.8
     - 65.0
     - 835.9
     - 24.6
   * - ``u_lane2``
     - ``res_*``
     - 402.0
     - 158.4
     - 647.9
     - 94.4
   * - ``u_lane3``
     - ``cell_*``
     - 556.1
     - 69.0
     - 761.0
     - 18.3
   * - ``u_lane3``
     - ``res_*``
     - 524.8
     - 73.3
     - 721.0
     - 45.0
   * - ``u_peak``
     - ``res_*``
     - 452.1
     - 73.7
     - 715.1
     - 13.0
   * - ``u_peak``
     - ``ctl_*``
     - 302.5
     - 318.1
     - 633.4
     - 157.8
   * - ``u_peak``
     - ``sts_*``
     - 344.9
     - 417.9
     - 640.0
     - 221.3
   * - ``u_peak``
     - ``eg_*``
     - 22.4
     - 94.4
     - 226.5
     - 41.6
   * - whole design
     - all
     - 22.4
     - 12.3
     - 226.5
     - 5.4

Every lane group reads within 0.1 ps of revision A's in the release 1.2
table above, whose figures the release 1.8 build repeats for revision A.
The peak's ``eg_*`` group loses 30.4 ps of setup at SS and sets the whole
design's +22.4 ps. The top's own sign-off shows the same loss on
``eg_ready`` into the peak, whose port net now also runs to the summary's
take in ``spare_11`` (+32.8 ps against +72.3 ps on revision A). In
``shift`` mode the whole design has +263.8 ps of setup and +22.6 ps of hold
at SS, and +583.2 and +5.4 ps at FF.

1.1 GHz grade
-------------

The grade runs the same floorplan method, clock plan and assumed latencies
at a period of 909 ps. Its first sets are derived in the plan ("1.1 GHz
grade", "Partition budgets") by splitting release 1.3's flat slack, less the
91 ps of the shorter period, evenly between the two levels. The constraint
files hold both sets and take the grade's when ``DWE_GRADE`` is 1100.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.3 (ps)
     - Grade, first set (ps)
     - Grade, signed off (ps)
   * - lane ``cell_*``, ``rst_n`` in
     - 530
     - 480
     - 480
   * - lane ``res_*`` out
     - 600
     - 540
     - 540
   * - peak ``res_*`` in
     - 570
     - 490
     - 490
   * - peak ``ctl_*``, ``rst_n`` in
     - 600
     - 580
     - 580
   * - peak ``sts_*`` out
     - 580
     - 590
     - 590
   * - peak ``eg_ready`` in, ``eg_*`` out
     - 570
     - 600
     - 600

The grade's first flat run (``make flat-timing GRADE=1100
CHECK_STAGE=routed``, on the flow's extracted parasitics of the first
build, ``runs/grade_1100_closure.rst``) passed every group at both corners,
so the sets were not rebudgeted. Worst slack per port group in ``func``
mode, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 618.2
     - 73.3
     - 753.7
     - 20.3
   * - ``u_lane0``
     - ``res_*``
     - 202.5
     - 63.9
     - 500.7
     - 40.5
   * - ``u_lane1``
     - ``cell_*``
     - 462.5
     - 91.9
     - 674.6
     - 29.1
   * - ``u_lane1``
     - ``res_*``
     - 411.0
     - 65.6
     - 616.9
     - 39.5
   * - ``u_lane2``
     - ``cell_*``
     - 572.2
     - 78.3
     - 731.3
     - 22.1
   * - ``u_lane2``
     - ``res_*``
     - 273.8
     - 69.1
     - 539.8
     - 43.0
   * - ``u_lane3``
     - ``cell_*``
     - 338.7
     - 84.6
     - 602.1
     - 28.6
   * - ``u_lane3``
     - ``res_*``
     - 404.9
     - 68.9
     - 613.5
     - 41.2
   * - ``u_peak``
     - ``res_*``
     - 287.1
     - 134.8
     - 581.0
     - 50.4
   * - ``u_peak``
     - ``ctl_*``
     - 193.5
     - 249.4
     - 515.3
     - 150.3
   * - ``u_peak``
     - ``sts_*``
     - 225.0
     - 422.9
     - 537.5
     - 220.3
   * - ``u_peak``
     - ``eg_*``
     - 62.4
     - 47.8
     - 198.7
     - 21.2
   * - whole design
     - all
     - 33.6
     - 12.6
     - 198.7
     - 6.1

The grade's lane was then built again with the one flow change of the
grade (``runs/grade_1100_closure.rst``), and the release 1.4 build signed off
all three levels on the same budgets (``signoff-53`` to ``signoff-55``,
commit ``27ec716``). The release 1.8 build laid the grade's top out again
with revision B's output rule and signed off all three levels on the same
budgets (``signoff-93`` to ``signoff-95``, commit ``1b92044``). Flat timing
on those sign-off layouts (``make checks GRADE=1100`` in the same clone),
worst slack per port group in ``func`` mode, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 627.6
     - 69.8
     - 750.6
     - 24.7
   * - ``u_lane0``
     - ``res_*``
     - 257.2
     - 65.8
     - 530.5
     - 34.1
   * - ``u_lane1``
     - ``cell_*``
     - 567.6
     - 74.9
     - 724.1
     - 24.3
   * - ``u_lane1``
     - ``res_*``
     - 413.6
     - 64.3
     - 622.8
     - 30.7
   * - ``u_lane2``
     - ``cell_*``
     - 559.9
     - 61.8
     - 717.4
     - 21.3
   * - ``u_lane2``
     - ``res_*``
     - 261.3
     - 72.5
     - 536.9
     - 36.7
   * - ``u_lane3``
     - ``cell_*``
     - 529.0
     - 73.3
     - 704.4
     - 23.9
   * - ``u_lane3``
     - ``res_*``
     - 405.3
     - 68.4
     - 618.2
     - 32.0
   * - ``u_peak``
     - ``res_*``
     - 293.9
     - 137.5
     - 574.9
     - 59.3
   * - ``u_peak``
     - ``ctl_*``
     - 229.4
     - 229.7
     - 541.5
     - 139.8
   * - ``u_peak``
     - ``sts_*``
     - 280.0
     - 407.9
     - 556.2
     - 207.8
   * - ``u_peak``
     - ``eg_*``
     - 77.2
     - 37.6
     - 204.9
     - 16.3
   * - whole design
     - all
     - 43.9
     - 17.6
     - 204.9
     - 4.5

``shift`` mode passes with +183.9 ps of setup and +25.8 ps of hold at SS,
and +492.0 and +4.5 at FF. Every lane group holds at least 257.2 ps of setup
and 21.3 ps of hold flat, the peak's groups at least 77.2 and 16.3 ps. The
partitions' own sides in their sign-off runs are +225.2 ps at the lanes'
``cell_*`` and +149.1 ps at their ``res_*``, and the peak's +220.7
(``res_*``), +120.9 (``ctl_*``), +89.1 (``sts_*``), +42.1 (``eg_ready``) and
+76.1 ps (``eg_*`` out).

Derivative M256
---------------

The derivative's lane has its own constraint set, read with ``DWE_GRADE``
= m256, one for all four instances. Its first set is release 1.3's lane set,
since the ports see the same logic (``doc/plan.rst``, "Derivative M256"). It
differs from release 1.3's only in the clock latency assumed at the lane
pins, 240 ps against 185 ps, which moves no budget because every budget
counts from the mean clock arrival at the lane registers. The peak is
release 1.3's, with release 1.3's set.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.3 (ps)
     - Derivative, first set (ps)
     - Derivative, signed off (ps)
   * - lane ``cell_*``, ``rst_n`` in
     - 530
     - 530
     - 530
   * - lane ``res_*`` out
     - 600
     - 600
     - 600
   * - lane ``scan_*``
     - 50% of the period
     - 50% of the period
     - 50% of the period

The derivative's first flat run with extracted parasitics across both
levels (``make checks GRADE=m256``, on the sign-off runs of the rebuilt lane
and its top, ``runs/m256_closure.rst``) passed every port of every lane
instance at both corners in both modes, so the set was not rebudgeted.

The release 1.8 build laid the derivative's top out again with revision B's
output rule and signed off its lane and top on the same set (``signoff-96``
and ``signoff-97``, commit ``a113e84``, with release 1.3's peak). Flat
timing on those sign-off layouts (``make checks GRADE=m256`` in the same
clone) passes every port of every lane instance at both corners in both
modes. The whole design has +45.0 ps of setup at SS and +4.3 ps of hold at
FF in ``func``, and +230.9 ps and +4.3 ps in ``shift``. Worst slack per lane
port group and instance in ``func`` mode, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 711.0
     - 78.7
     - 836.7
     - 23.7
   * - ``u_lane0``
     - ``res_*``
     - 329.1
     - 45.2
     - 613.1
     - 21.8
   * - ``u_lane1``
     - ``cell_*``
     - 640.0
     - 73.2
     - 810.3
     - 19.4
   * - ``u_lane1``
     - ``res_*``
     - 499.4
     - 54.3
     - 705.1
     - 30.1
   * - ``u_lane2``
     - ``cell_*``
     - 694.9
     - 65.1
     - 841.5
     - 15.0
   * - ``u_lane2``
     - ``res_*``
     - 361.1
     - 46.5
     - 626.6
     - 23.4
   * - ``u_lane3``
     - ``cell_*``
     - 618.7
     - 69.4
     - 790.9
     - 18.0
   * - ``u_lane3``
     - ``res_*``
     - 491.5
     - 55.6
     - 700.4
     - 28.6

Worst slack at each lane port in ``func`` mode over the four instances, in
ps, with the instance that sets it in parentheses. ``res_beat`` has no timed
path at lanes 1 to 3, whose beat output the top leaves unread.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``cell_beat``
     - 8
     - 708.5 (2)
     - 79.8 (3)
     - 844.1 (2)
     - 21.2 (2)
   * - ``cell_bit``
     - 1
     - 748.4 (0)
     - 65.1 (2)
     - 863.8 (0)
     - 15.0 (2)
   * - ``cell_close``
     - 1
     - 664.8 (1)
     - 98.9 (2)
     - 819.9 (1)
     - 32.3 (2)
   * - ``cell_final``
     - 1
     - 716.6 (0)
     - 99.9 (3)
     - 839.5 (0)
     - 33.7 (3)
   * - ``cell_first``
     - 1
     - 735.8 (2)
     - 88.1 (3)
     - 849.8 (2)
     - 27.5 (3)
   * - ``cell_i``
     - 8
     - 643.4 (3)
     - 89.1 (2)
     - 807.9 (3)
     - 26.1 (2)
   * - ``cell_known``
     - 1
     - 728.2 (0)
     - 82.3 (3)
     - 853.8 (0)
     - 23.8 (2)
   * - ``cell_q``
     - 8
     - 618.7 (3)
     - 84.7 (0)
     - 790.9 (3)
     - 26.2 (2)
   * - ``cell_valid``
     - 1
     - 730.1 (0)
     - 89.4 (3)
     - 845.4 (0)
     - 28.2 (3)
   * - ``res_beat``
     - 8
     - 600.3 (0)
     - 49.3 (0)
     - 771.7 (0)
     - 24.5 (0)
   * - ``res_close``
     - 1
     - 546.5 (0)
     - 97.2 (1)
     - 744.3 (0)
     - 49.9 (1)
   * - ``res_i``
     - 16
     - 628.5 (0)
     - 45.2 (0)
     - 781.7 (0)
     - 22.2 (0)
   * - ``res_metric``
     - 16
     - 624.6 (0)
     - 45.3 (0)
     - 780.8 (0)
     - 21.8 (0)
   * - ``res_q``
     - 16
     - 574.0 (0)
     - 55.6 (3)
     - 751.1 (0)
     - 28.6 (3)
   * - ``res_state``
     - 3
     - 716.3 (0)
     - 54.4 (1)
     - 831.5 (0)
     - 30.1 (1)
   * - ``res_valid``
     - 1
     - 329.1 (0)
     - 126.2 (3)
     - 613.1 (0)
     - 67.1 (3)
   * - ``rst_n``
     - 1
     - 463.0 (3)
     - 157.5 (0)
     - 707.1 (3)
     - 72.5 (0)
   * - ``scan_in``
     - 4
     - 132.1 (3)
     - 120.6 (0)
     - 343.9 (3)
     - 64.9 (0)
   * - ``scan_out``
     - 4
     - 178.7 (0)
     - 270.2 (2)
     - 354.7 (0)
     - 146.2 (3)

The tightest lane port is ``res_valid`` at 329.1 ps of setup at SS, and the
thinnest hold at a lane port is ``cell_bit`` at 15.0 ps at FF, both far from
needing a new split.

Every lane port of every instance in ``func`` mode at SS, setup and hold
slack in ps (lane 0 to lane 3):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup 0
     - Hold 0
     - Setup 1
     - Hold 1
     - Setup 2
     - Hold 2
     - Setup 3
     - Hold 3
   * - ``cell_beat``
     - 716.4
     - 90.9
     - 724.7
     - 80.2
     - 708.5
     - 80.1
     - 727.7
     - 79.8
   * - ``cell_bit``
     - 748.4
     - 78.7
     - 756.9
     - 73.2
     - 762.6
     - 65.1
     - 761.3
     - 69.4
   * - ``cell_close``
     - 711.0
     - 113.4
     - 664.8
     - 159.3
     - 726.2
     - 98.9
     - 706.8
     - 121.7
   * - ``cell_final``
     - 716.6
     - 106.9
     - 720.6
     - 104.6
     - 721.2
     - 102.5
     - 725.6
     - 99.9
   * - ``cell_first``
     - 738.4
     - 90.6
     - 737.5
     - 93.3
     - 735.8
     - 93.6
     - 743.1
     - 88.1
   * - ``cell_i``
     - 718.7
     - 95.6
     - 660.0
     - 136.3
     - 694.9
     - 89.1
     - 643.4
     - 140.7
   * - ``cell_known``
     - 728.2
     - 96.7
     - 737.7
     - 90.6
     - 740.5
     - 83.3
     - 746.4
     - 82.3
   * - ``cell_q``
     - 712.8
     - 84.7
     - 640.0
     - 133.6
     - 702.2
     - 86.2
     - 618.7
     - 163.5
   * - ``cell_valid``
     - 730.1
     - 98.4
     - 736.8
     - 93.5
     - 733.8
     - 95.2
     - 741.1
     - 89.4
   * - ``res_beat``
     - 600.3
     - 49.3
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``res_close``
     - 546.5
     - 252.0
     - 721.9
     - 97.2
     - 614.4
     - 197.5
     - 715.9
     - 101.9
   * - ``res_i``
     - 628.5
     - 45.2
     - 714.5
     - 57.3
     - 747.9
     - 52.7
     - 709.1
     - 60.2
   * - ``res_metric``
     - 624.6
     - 45.3
     - 685.9
     - 54.3
     - 678.7
     - 46.5
     - 687.4
     - 66.2
   * - ``res_q``
     - 574.0
     - 64.0
     - 707.1
     - 61.6
     - 628.3
     - 59.7
     - 724.4
     - 55.6
   * - ``res_state``
     - 716.3
     - 61.0
     - 768.0
     - 54.4
     - 757.5
     - 60.8
     - 727.8
     - 67.5
   * - ``res_valid``
     - 329.1
     - 286.0
     - 499.4
     - 131.4
     - 361.1
     - 249.7
     - 491.5
     - 126.2
   * - ``rst_n``
     - 655.6
     - 157.5
     - 596.1
     - 212.9
     - 610.4
     - 195.6
     - 463.0
     - 331.6
   * - ``scan_in``
     - 199.2
     - 120.6
     - 142.7
     - 148.2
     - 174.2
     - 165.3
     - 132.1
     - 169.2
   * - ``scan_out``
     - 178.7
     - 279.6
     - 201.7
     - 289.3
     - 210.8
     - 270.2
     - 211.0
     - 272.0

Every lane port of every instance in ``func`` mode at FF, setup and hold
slack in ps (lane 0 to lane 3):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup 0
     - Hold 0
     - Setup 1
     - Hold 1
     - Setup 2
     - Hold 2
     - Setup 3
     - Hold 3
   * - ``cell_beat``
     - 846.9
     - 28.7
     - 851.3
     - 21.7
     - 844.1
     - 21.2
     - 852.0
     - 21.5
   * - ``cell_bit``
     - 863.8
     - 23.7
     - 869.1
     - 19.4
     - 872.6
     - 15.0
     - 870.8
     - 18.0
   * - ``cell_close``
     - 836.7
     - 48.4
     - 819.9
     - 64.5
     - 854.6
     - 32.3
     - 842.7
     - 44.1
   * - ``cell_final``
     - 839.5
     - 45.1
     - 850.4
     - 35.7
     - 843.2
     - 41.4
     - 852.7
     - 33.7
   * - ``cell_first``
     - 859.4
     - 28.7
     - 858.3
     - 29.6
     - 849.8
     - 36.6
     - 860.7
     - 27.5
   * - ``cell_i``
     - 849.1
     - 32.0
     - 818.1
     - 51.6
     - 841.5
     - 26.1
     - 807.9
     - 58.1
   * - ``cell_known``
     - 853.8
     - 32.4
     - 860.1
     - 27.5
     - 862.0
     - 23.8
     - 863.0
     - 24.6
   * - ``cell_q``
     - 845.5
     - 26.9
     - 810.3
     - 50.8
     - 843.4
     - 26.2
     - 790.9
     - 67.1
   * - ``cell_valid``
     - 845.4
     - 40.6
     - 857.5
     - 30.0
     - 848.8
     - 37.2
     - 859.5
     - 28.2
   * - ``res_beat``
     - 771.7
     - 24.5
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``res_close``
     - 744.3
     - 134.2
     - 835.4
     - 49.9
     - 772.9
     - 108.4
     - 832.2
     - 53.0
   * - ``res_i``
     - 781.7
     - 22.2
     - 831.9
     - 31.0
     - 847.6
     - 28.6
     - 829.9
     - 31.3
   * - ``res_metric``
     - 780.8
     - 21.8
     - 820.9
     - 30.8
     - 812.6
     - 23.4
     - 821.7
     - 35.5
   * - ``res_q``
     - 751.1
     - 33.7
     - 828.6
     - 32.8
     - 781.0
     - 32.7
     - 835.7
     - 28.6
   * - ``res_state``
     - 831.5
     - 33.6
     - 857.1
     - 30.1
     - 852.2
     - 33.3
     - 838.5
     - 36.0
   * - ``res_valid``
     - 613.1
     - 151.4
     - 705.1
     - 67.9
     - 626.6
     - 136.8
     - 700.4
     - 67.1
   * - ``rst_n``
     - 807.2
     - 72.5
     - 788.5
     - 91.1
     - 787.1
     - 90.5
     - 707.1
     - 162.2
   * - ``scan_in``
     - 376.4
     - 64.9
     - 349.4
     - 80.1
     - 363.4
     - 83.1
     - 343.9
     - 91.8
   * - ``scan_out``
     - 354.7
     - 154.5
     - 365.0
     - 161.6
     - 371.3
     - 154.6
     - 369.0
     - 146.2

Wide derivative
---------------

The wide derivative hardens every level again, and each partition has its
own constraint set read with ``DWE_GRADE`` = wide: one lane set for all four
instances and one peak set. Both first sets are release 1.3's, since the
ports see the same logic at the same period, and the clock latencies assumed
at the pins stay 185 ps (lanes) and 225 ps (peak). The one-row floorplan
changes the distances on the top's side (``doc/plan.rst``, "Wide
derivative", "Buses and latency"), which the first flat run measures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.3 (ps)
     - Wide, first set (ps)
     - Wide, signed off (ps)
   * - lane ``cell_*``, ``rst_n`` in
     - 530
     - 530
     - 530
   * - lane ``res_*`` out
     - 600
     - 600
     - 600
   * - lane ``scan_*``
     - 50% of the period
     - 50% of the period
     - 50% of the period
   * - peak ``res_*`` in
     - 570
     - 570
     - 570
   * - peak ``ctl_*``, ``rst_n`` in
     - 600
     - 600
     - 600
   * - peak ``sts_*`` out
     - 580
     - 580
     - 580
   * - peak ``eg_*``, both ways
     - 570
     - 570
     - 570

The first flat run with extracted parasitics across both levels, on the
first routed top, failed on one group: ``eg_ready`` into the peak read
-36.9 ps at SS. The cause lay in the top's clock, not in a budget. The
routed top's registers had been aimed 50 ps ahead of the partitions'
registers, and the hold buffers that this put on ``eg_ready`` took its setup
(``runs/wide_closure.rst``, review row W1). With the top's clock mended and
no budget changed, the flat run on the signed-off layouts (``make checks
GRADE=wide``) passed every port of every lane instance and every peak group
at both corners in both modes, so neither set was rebudgeted.

The release 1.8 build laid the derivative's top out again with revision B's
output rule and signed off all three levels on the same budgets
(``signoff-98`` to ``signoff-100``, commit ``1b92044``). Flat timing on
those sign-off layouts (``make checks GRADE=wide`` in the same clone) passes
every port of every lane instance and every peak group at both corners in
both modes. The whole design has +27.9 ps of setup at SS and +5.5 ps of
hold at FF in ``func``, and +413.8 ps and +6.5 ps in ``shift``. Worst slack
per port group in ``func`` mode, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_lane0``
     - ``cell_*``
     - 612.2
     - 83.4
     - 793.7
     - 33.3
   * - ``u_lane0``
     - ``res_*``
     - 380.3
     - 159.6
     - 627.8
     - 89.9
   * - ``u_lane1``
     - ``cell_*``
     - 562.0
     - 93.7
     - 763.7
     - 37.7
   * - ``u_lane1``
     - ``res_*``
     - 472.6
     - 82.2
     - 686.4
     - 50.4
   * - ``u_lane2``
     - ``cell_*``
     - 553.5
     - 101.0
     - 758.7
     - 43.5
   * - ``u_lane2``
     - ``res_*``
     - 608.3
     - 38.3
     - 768.1
     - 18.8
   * - ``u_lane3``
     - ``cell_*``
     - 593.9
     - 95.9
     - 783.5
     - 35.4
   * - ``u_lane3``
     - ``res_*``
     - 642.8
     - 30.8
     - 789.3
     - 9.9
   * - ``u_peak``
     - ``res_*``
     - 366.5
     - 153.2
     - 654.7
     - 68.7
   * - ``u_peak``
     - ``ctl_*``
     - 212.6
     - 390.7
     - 568.2
     - 210.5
   * - ``u_peak``
     - ``sts_*``
     - 292.9
     - 444.5
     - 595.8
     - 246.2
   * - ``u_peak``
     - ``eg_*``
     - 55.8
     - 49.2
     - 239.2
     - 12.4

Every lane port of every instance in ``func`` mode, in ps, as the run wrote
them (``build/gwide/checks/flat/flat_lane_ports.csv``). ``res_beat`` has no
timed path at lanes 1 to 3, whose beat output the top leaves unread.

.. csv-table::
   :header: Instance, Port, Bits, Setup SS, Hold SS, Setup FF, Hold FF

   ``u_lane0``, ``cell_beat``, 8, 671.1, 104.8, 817.9, 41.1
   ``u_lane0``, ``cell_bit``, 1, 660.9, 125.2, 817.1, 54.2
   ``u_lane0``, ``cell_close``, 1, 706.9, 89.8, 839.5, 36.2
   ``u_lane0``, ``cell_final``, 1, 696.4, 95.4, 835.1, 39.9
   ``u_lane0``, ``cell_first``, 1, 696.9, 98.5, 834.9, 40.1
   ``u_lane0``, ``cell_i``, 8, 627.5, 116.1, 801.5, 51.3
   ``u_lane0``, ``cell_known``, 1, 712.2, 83.4, 841.7, 33.9
   ``u_lane0``, ``cell_q``, 8, 612.2, 118.7, 793.7, 52.1
   ``u_lane0``, ``cell_valid``, 1, 723.9, 86.8, 843.9, 33.3
   ``u_lane0``, ``res_beat``, 8, 496.6, 199.7, 717.4, 110.7
   ``u_lane0``, ``res_close``, 1, 476.9, 291.3, 699.0, 164.3
   ``u_lane0``, ``res_i``, 16, 465.7, 187.5, 703.5, 106.3
   ``u_lane0``, ``res_metric``, 16, 488.4, 159.6, 710.7, 89.9
   ``u_lane0``, ``res_q``, 16, 489.1, 182.9, 719.0, 99.9
   ``u_lane0``, ``res_state``, 3, 541.2, 171.2, 725.7, 98.2
   ``u_lane0``, ``res_valid``, 1, 380.3, 267.0, 627.8, 157.1
   ``u_lane0``, ``rst_n``, 1, 643.9, 153.1, 799.9, 66.5
   ``u_lane0``, ``scan_in``, 4, 267.5, 93.6, 408.2, 44.4
   ``u_lane0``, ``scan_out``, 4, 384.1, 125.7, 463.6, 62.8
   ``u_lane1``, ``cell_beat``, 8, 640.5, 114.7, 806.2, 47.6
   ``u_lane1``, ``cell_bit``, 1, 701.3, 94.3, 836.7, 39.9
   ``u_lane1``, ``cell_close``, 1, 698.1, 99.0, 835.2, 41.5
   ``u_lane1``, ``cell_final``, 1, 689.9, 102.8, 831.9, 44.4
   ``u_lane1``, ``cell_first``, 1, 696.5, 99.5, 834.4, 42.2
   ``u_lane1``, ``cell_i``, 8, 562.0, 106.5, 763.7, 45.8
   ``u_lane1``, ``cell_known``, 1, 702.4, 94.7, 836.7, 40.2
   ``u_lane1``, ``cell_q``, 8, 626.7, 93.7, 796.9, 39.9
   ``u_lane1``, ``cell_valid``, 1, 717.3, 94.0, 840.6, 37.7
   ``u_lane1``, ``res_beat``, 8, none, none, none, none
   ``u_lane1``, ``res_close``, 1, 602.1, 183.5, 768.8, 102.1
   ``u_lane1``, ``res_i``, 16, 571.2, 132.7, 758.1, 71.7
   ``u_lane1``, ``res_metric``, 16, 572.2, 82.2, 759.6, 50.4
   ``u_lane1``, ``res_q``, 16, 581.6, 125.1, 762.4, 65.0
   ``u_lane1``, ``res_state``, 3, 595.4, 120.9, 771.7, 64.0
   ``u_lane1``, ``res_valid``, 1, 472.6, 183.7, 686.4, 104.2
   ``u_lane1``, ``rst_n``, 1, 542.0, 252.3, 734.6, 122.1
   ``u_lane1``, ``scan_in``, 4, 285.3, 77.4, 414.7, 38.8
   ``u_lane1``, ``scan_out``, 4, 390.3, 119.7, 469.9, 58.0
   ``u_lane2``, ``cell_beat``, 8, 691.1, 115.5, 824.1, 50.5
   ``u_lane2``, ``cell_bit``, 1, 694.8, 101.0, 830.4, 46.2
   ``u_lane2``, ``cell_close``, 1, 690.0, 108.0, 830.7, 46.6
   ``u_lane2``, ``cell_final``, 1, 683.5, 110.5, 828.2, 48.9
   ``u_lane2``, ``cell_first``, 1, 685.9, 110.5, 828.6, 48.4
   ``u_lane2``, ``cell_i``, 8, 567.2, 127.7, 763.1, 61.4
   ``u_lane2``, ``cell_known``, 1, 692.8, 104.0, 829.0, 47.5
   ``u_lane2``, ``cell_q``, 8, 553.5, 178.4, 758.7, 86.8
   ``u_lane2``, ``cell_valid``, 1, 707.6, 104.4, 835.2, 43.5
   ``u_lane2``, ``res_beat``, 8, none, none, none, none
   ``u_lane2``, ``res_close``, 1, 726.4, 76.5, 837.1, 40.2
   ``u_lane2``, ``res_i``, 16, 675.2, 38.3, 814.3, 18.8
   ``u_lane2``, ``res_metric``, 16, 687.9, 40.1, 818.5, 19.8
   ``u_lane2``, ``res_q``, 16, 664.9, 44.6, 808.4, 22.1
   ``u_lane2``, ``res_state``, 3, 732.8, 38.5, 842.0, 20.0
   ``u_lane2``, ``res_valid``, 1, 608.3, 62.6, 768.1, 32.1
   ``u_lane2``, ``rst_n``, 1, 635.6, 168.3, 802.1, 70.4
   ``u_lane2``, ``scan_in``, 4, 298.0, 77.0, 420.5, 37.5
   ``u_lane2``, ``scan_out``, 4, 390.2, 120.6, 471.0, 57.2
   ``u_lane3``, ``cell_beat``, 8, 645.5, 146.9, 803.9, 62.9
   ``u_lane3``, ``cell_bit``, 1, 610.7, 176.8, 792.2, 78.8
   ``u_lane3``, ``cell_close``, 1, 697.6, 100.4, 838.0, 39.3
   ``u_lane3``, ``cell_final``, 1, 688.1, 105.5, 834.0, 42.7
   ``u_lane3``, ``cell_first``, 1, 691.0, 105.5, 835.0, 42.0
   ``u_lane3``, ``cell_i``, 8, 633.6, 136.3, 803.6, 62.4
   ``u_lane3``, ``cell_known``, 1, 646.4, 140.7, 811.0, 63.1
   ``u_lane3``, ``cell_q``, 8, 593.9, 136.6, 783.5, 63.2
   ``u_lane3``, ``cell_valid``, 1, 717.1, 95.9, 843.7, 35.4
   ``u_lane3``, ``res_beat``, 8, none, none, none, none
   ``u_lane3``, ``res_close``, 1, 744.9, 66.0, 844.8, 30.8
   ``u_lane3``, ``res_i``, 16, 727.2, 37.9, 839.7, 13.8
   ``u_lane3``, ``res_metric``, 16, 735.9, 30.8, 844.4, 9.9
   ``u_lane3``, ``res_q``, 16, 721.1, 36.9, 837.1, 14.5
   ``u_lane3``, ``res_state``, 3, 756.2, 36.3, 853.6, 13.5
   ``u_lane3``, ``res_valid``, 1, 642.8, 41.3, 789.3, 19.5
   ``u_lane3``, ``rst_n``, 1, 672.7, 135.5, 820.2, 51.8
   ``u_lane3``, ``scan_in``, 4, 288.1, 74.4, 414.9, 35.7
   ``u_lane3``, ``scan_out``, 4, 386.5, 123.1, 466.5, 60.7
