First sign-off of the lane
==========================

The lane went through the clock tree, routing, fill and GDS with
``make gds-dwe_lane`` and was then signed off whole with ``signoff run
signoff/dwe_lane.toml -j 8``. It took four rounds: ``route-12`` and
``signoff-13`` at commit ``ed2f758``, ``signoff-15`` on a layout of commit
``5170627``, ``signoff-19`` at commit ``1bf65f5`` and ``signoff-23`` at
commit ``02b1c37``. The last two pass every check with the same figures.
Figures that touch the record macros rest on
their typical-only views and are estimates.

SRAM clocks on one leaf
-----------------------

The first run failed ``clocks`` on two items::

  fail port_skew/func/SS/clk: 0.060971 ns (at most 0.05), in_beat[2]$_DFF_P_/CLK at 0.4502, mean 0.3892
  fail slew/func/TT: 159.47 ps (at most 60), pipe_valid[9]$_SDFF_PP0_/CLK; 14 of 2490 pins over

Both came from the same leaf. The flow hangs each SRAM clock pin on the
nearest ungated leaf of the register tree after the tree is built, and three
of the four record macros found the same leaf, a ``BUFx6f`` that also clocked
the lane's input registers. Their pins are 25 fF each, so the leaf drove
97 fF at 140 ps of slew, and its registers were 60 ps late.

Each SRAM clock pin now gets a buffer of its own, placed at the pin and fed
from the net two levels above that leaf. The SRAM then switches about 30 ps
(fast corner) ahead of the registers that feed it. Its inputs need 50 ps of
hold, and on the leaf that had cost four or five hold buffers on every
address and data pin, while its read data is registered a cycle later and
has time to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Port skew, SS (ps)
     - Clock slew, TT (ps)
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - ``signoff-13``
     - 61.0
     - 159.5
     - 4,090
     - +63.2
     - +3.7
   * - ``signoff-15``
     - 9.0
     - 23.5
     - 2,278
     - +102.2
     - +2.7

Hold margin
-----------

Repair kept 5 ps of hold in hand, and sign-off read +2.7 ps on an input
(``cell_q[1]`` to ``in_q[1]``) and +7.9 ps inside. In the peak an internal
scan path came to +3.1 ps. Flat timing reads hold inside a partition 4 to
6 ps worse than the partition alone, so the partitions now repair with 8 ps
in hand, and since ``02b1c37`` hold is repaired once more on the extracted
routes, aiming at 6 ps. The lane's worst hold is +8.5 ps, on a scan path,
so that last repair finds nothing to do here.

Results
-------

``signoff-23``, lane at commit ``02b1c37``, func mode (shift mode has the
same hold and at least 4.7 ns of setup):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - +93.0
     - +18.9
     - +227.0
     - +101.5
   * - TT
     - +242.6
     - +11.3
     - +291.8
     - +67.4
   * - FF
     - +272.6
     - +8.5
     - +324.8
     - +47.9

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - placed cells (no fill or taps)
     - 14,934
   * - cell area
     - 2,161 um2 in a core of 14,370 um2, 54.5% with the macros
   * - router violations, DRC, LVS
     - 0, 0 (9,877 markers of stock rules not judged), clean
   * - IR drop
     - 0.34% on VDD, 0.37% on VSS (limit 1%)
   * - power (TT, workload)
     - 32.1 mW, 21.4 of it in the record macros
   * - clock
     - 385 ps latency, 17 ps skew, 23 ps slew at TT
   * - global route
     - 11 gcell edges over the adjusted capacity, none short of tracks
   * - run time and memory
     - 4 min 21 s and 3.6 GB for the sign-off, 2 min for the layout

Open
----

The lane still carries 2,391 hold buffers, 969 of them in scan chains. A
chain joins neighbours from gated and free branches of the tree, which lie
up to 30 ps apart at the fast corner. Stitching the chains within each
clock gate's group would remove most of these. The power and IR figures
rest on the macros' Liberty power, which is an estimate.
