First sign-off of the top
=========================

The top was placed again on the views of the routed partitions, taken
through its clock tree, routing and fill, and streamed with the lane and
peak GDS inside (``make gds-dwe_top``). Three whole sign-off runs followed:
``signoff-17`` on the layout of commit ``5170627``, ``signoff-21`` at
commit ``1bf65f5`` and ``signoff-25`` with the top at commit ``9ae752c``.
The last two fail on IR drop alone, which ``signoff/pending`` lists. Its timing rests on the partitions' Liberty views and
on the typical-only SRAM views, so every slack is an estimate, and the
partitions' insides are not timed flat.

Clock tree
----------

The tree starts from a ``BUFx16f`` at the die centre. The ``clk`` port sits
on the north edge above the channel between the lane columns, which has no
rows, so the port's own driver (``BUFx2`` in the constraints) brings the edge
118 um down to the root, and the root's output switches at about 130 ps at
the slow corner. While the tree is built the SRAM and the partitions are
off the net. Then each partition pin gets a branch of its own from the root,
the top's register tree is delayed to the mean arrival at the partitions'
registers, and the lanes are padded to one latency.

.. list-table::
   :header-rows: 1

   * - Pin or group (slow corner)
     - Constraints assume (ps)
     - Reached (ps)
     - Registers behind it (ps)
   * - ``u_lane0`` to ``u_lane3`` clk
     - 120
     - 177 to 183
     - 457 to 463
   * - ``u_peak`` clk
     - 150
     - 222
     - 441
   * - top registers, mean
     - near the partitions' registers
     - 476
     -

The lanes' own trees take 280 ps and the peak's 219 ps at the slow corner,
by their views. The 120 and 150 ps of ``doc/budgets.rst`` can't be met from
the die centre with the port where it is, as the root alone switches at
130 ps. The partitions' sign-off counts its port budgets from the mean
arrival at their own registers, so their figures do not move with this, but
the budgets' assumption is some 60 ps short. A port over rows, with an input
buffer beside it, would take out most of that. The peak's own branch reaches
222 ps with no padding, 44 ps behind the lanes where the budgets have 30,
and the top's registers sit 19 ps after the mean of the partitions'
registers.

Grid vias
---------

``signoff-17`` found 35,436 markers of ``V6.S.1-2-3`` and 590 of
``M6.W.2``::

  fail rule/V6.S.1-2-3: 35436 of 'Min. spacing between V6 : 45nm' at (18.88, 136.69) in dwe_top
  fail rule/M6.W.2: 590 of 'Max. vertical width of M6 : 640nm' at (13.26, 133.76) in dwe_top

Both came from the via stacks from the M5 straps (0.12 um) to the M8 mesh
(1.6 um). pdngen filled each crossing with two columns of cuts 66 nm apart
and up to 24 rows, so the V6 cuts stood 34 nm apart and the M6 pads were
1.6 um tall. The stacks now have one column of cuts 80 nm apart and six
rows, in the top's rows and over the partitions, and ``drc`` passes.

IR drop
-------

Supplies come in over bumps on a 50 um pitch, VDD and VSS alternating in a
checkerboard, each with a 16 um pad, and each bump feeds the M9 straps of
its rail under its pad. The drop fails far over the 2% of the top:

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - VDD
     - VSS
   * - ``signoff-17``
     - bumps, pdngen's via arrays
     - 6.9% (48.6 mV)
     - 10.6% (74.1 mV)
   * - ``signoff-21``
     - bumps, six-cut stacks
     - 8.6% (59.9 mV)
     - 11.6% (81.4 mV)
   * - trial on ``signoff-21``
     - every M9 strap every 20 um
     - 8.1% (56.5 mV)
     - 8.5% (59.5 mV)
   * - ``signoff-25``
     - bumps, six-cut stacks
     - 8.6% (59.9 mV)
     - 11.6% (81.4 mV)

The worst point is always ``u_peak`` at (331.5, 118.3), the middle of the
peak. Sign-off draws each partition's whole power (the peak's 18.8 mW, the
lanes' 32 mW) from the row of its M5 pin straps through the partition's
centre. The peak's current reaches that row through the stacks on the two
nearest M8 straps (y = 115.3 and 126.1) and then 3 to 8 um of 0.12 um M5, at
3.9 ohm/um::

  M5,328.7830,115.3210,M5,328.8120,118.2600,3.325e-03

Fed ideally at every M9 strap the drop hardly changes, so the bumps are not
the cause. The six-cut stacks that the DRC fix needed added 1.6 points. We
see three ways on: M8 straps of both rails over each partition's centre
row, wider M5 pin straps in the partitions, and the question whether a
partition's current should be drawn from one row at all, since in the
partition's own run it spreads over the whole core (0.4% there).

Results
-------

``signoff-25``, top at commit ``9ae752c`` on the partitions of
``02b1c37``, func mode. Shift mode has the same hold, and at least 437 ps
of setup (``rst_n`` into the core reset synchronizer).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - +22.3
     - +16.2
     - +158.0
     - +98.9
   * - TT
     - +143.7
     - +8.6
     - +266.7
     - +68.2
   * - FF
     - +211.9
     - +6.6
     - +300.7
     - +49.4

The worst setup path is ``eg_ready`` into ``u_peak/eg_ready``, the top's
500 ps at the east edge against the peak's view, and the worst hold paths
are scan links among the register port's flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - placed cells of the top's own (no fill or taps)
     - 8,947, of them 2,155 hold buffers
   * - cell area
     - 1,142 um2, 85.1% of the core with the partitions and the table
   * - router violations, DRC, LVS
     - 0, 0 (42,183 markers of stock rules not judged), clean
   * - IR drop
     - 8.6% on VDD, 11.6% on VSS (limit 2%)
   * - power (TT, workload)
     - 154.3 mW, 151.2 of it in the partitions and the table
   * - clock
     - 422 ps mean latency, 35 ps skew, 27 ps slew at TT
   * - run time and memory
     - 20 min 27 s and 5.6 GB for the sign-off, 19 min of it in
       ``drc``; 3 min for the layout

In ``runs.csv`` the ``route`` rows give the flow's own figures after
extraction, with ``scan_en`` free. At the top their worst path is
``scan_en`` into the ``clk_reg`` registers under the 1 ns bound between the
clocks, which sign-off never times, since it holds ``scan_en`` in both
modes. Their overflow is the tracks over the adjusted capacity at the end of
global routing (no edge was short of free tracks), and their DRC count is
the router's.

Other items
-----------

``signoff-17`` also failed on the scan ports of the ``clk_reg`` chain
(``scan_in[24]``, ``scan_out[24]``), which the constraints timed on ``clk``,
on a peak assertion that fired from random start states in gate-level runs,
and on the slew of the peak's egress pins (see the peak's record). The first
two were mended in the constraints and the RTL in the meantime, the third in
the flow. ``levels`` passes once the lane and the peak pass on the same GDS
and RTL.

Open and unchecked
------------------

IR drop is the one failing check, and the next round should try the grid
changes above one at a time, judged with ``--only power,ir`` (4 minutes).
The clock latencies need either a port with rows beside it or new figures
in the budgets. The top carries 2,155 hold buffers, most on the paths that
meet the partitions' views. Flat timing of the whole chip across the
partitions was not run, and sign-off does not run it either, so the 4 to
6 ps of hold kept inside the partitions is not yet confirmed against it.
