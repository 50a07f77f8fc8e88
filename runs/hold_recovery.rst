Hold-buffer recovery (release 1.2)
==================================

Release 1.1 placed 18,114 hold buffers among 90,910 cells (4 x 3,381 in the
lanes, 1,152 in the peak, 3,438 at the top). This record classifies them,
names the causes that were found, and gives the figure behind each change.
The release 1.2 build (``runs/release_1.2.rst``) places 3,351. Nothing that
a user of the block sees has changed: the RTL, the testbench, the
constraints and their budgets, the 8 ps hold uncertainty, the 5% OCV, the
SRAM derates and the partition latencies are as in release 1.1.

Classification
--------------

``make hold-classes`` (``flow/hold_classes.tcl``) reads each routed level's
database with its extracted parasitics and puts every cell that hold repair
added (named ``hold<n>``) in a class by the worst early path through its
output, at each corner:

- the path's startpoint and endpoint give the class: an input port (by
  port group), an output port, an SRAM pin (read data to a flop; a flop to
  address, write data, or enable), a partition pin at the top, a scan input
  (``SI``, a flop's output to the next flop's scan input), or register to
  register;
- the endpoint gives the mode that asks for it: ``shift`` for scan inputs,
  the scan ports and ``scan_en``, ``func`` for the rest;
- the corner whose slack through the buffer is the smaller is the one that
  binds it now (columns ``fast`` and ``slow``);
- ``area_um2`` is the buffers' cell area, ``min_ps`` and ``median_ps`` the
  early slack through them at the binding corner.

A buffer that no timed path passes, or whose path fits no class, fails the
table. ``make hold-classes-probe`` adds a buffer named ``hold999999`` with
nothing on its output to the routed lane, and passes only if the table then
fails; on the trial build of ``bf2b4bd``:

.. code-block:: text

  hold classes probe: hold999999 added, its output drives nothing
  FAIL  hold999999: no timed path passes it
  Error: hold_classes_probe.tcl, 15 hold classes: 1 hold buffers fit no class

Release 1.1
-----------

``flow/hold_classes.tcl`` of ``9736d3d`` on the release 1.1 layouts (the
clone of ``9427057`` that made ``signoff-39`` to ``-41``). Every buffer is
bound at the fast corner; none is asked for at the slow one.

.. code-block:: text

  Hold buffers of dwe_lane by class: 3381 classified, 0 not
  class                                      mode  buffers  fast  slow area_um2  min_ps median_ps
  flop to SRAM write data                    func     1453  1453     0    123.7    26.5     40.8
  scan shift (flop to scan input)            shift     937   937     0     76.6     9.7     24.8
  register to register                       func      806   806     0     65.1    17.0     26.7
  input port cell_*                          func      139   139     0     12.3    15.3     21.5
  flop to SRAM address                       func       24    24     0      2.0    27.8     48.8
  scan input port scan_in                    shift      13    13     0      1.1    14.4     22.8
  scan input port scan_en                    shift       4     4     0      0.3    60.8     74.3
  input port rst_n                           func        4     4     0      0.4    22.3     22.3
  flop to SRAM enable                        func        1     1     0      0.1    57.6     57.6
  total                                                 3381                281.6

  Hold buffers of dwe_peak by class: 1152 classified, 0 not
  input port res_*                           func      784   784     0     69.1    22.2     24.7
  scan shift (flop to scan input)            shift     120   120     0      9.1    17.2     26.6
  input port ctl_*                           func      108   108     0      9.4    19.4     28.1
  register to register                       func       62    62     0      5.0    29.1     32.9
  flop to SRAM write data                    func       59    59     0      3.4    23.6     29.7
  scan input port scan_in                    shift       8     8     0      0.7    24.2     35.5
  flop to SRAM enable                        func        5     5     0      0.3    19.2     24.6
  scan input port scan_en                    shift       3     3     0      0.2    43.0     52.2
  input port eg_*                            func        2     2     0      0.2    27.0     27.1
  input port rst_n                           func        1     1     0      0.1    24.0     24.0
  total                                                 1152                 97.5

  Hold buffers of dwe_top by class: 3438 classified, 0 not
  input port ig_*                            func     1999  1999     0    164.9     1.5     22.2
  partition output dwe_lane res_* to flop    func      836   836     0     69.5    42.1     78.8
  output port eg_*                           func      284   284     0     22.5    79.3     96.9
  scan shift (flop to scan input)            shift     147   147     0     11.4     8.7     22.1
  input port reg_*                           func       87    87     0      7.8     5.8     17.3
  flop to SRAM write data                    func       68    68     0      5.5    18.9     25.2
  register to register                       func       10    10     0      0.8    23.4     28.7
  scan input port scan_in                    shift       4     4     0      0.3    11.9     13.9
  scan output port scan_out                  shift       3     3     0      0.2    97.4     97.4
  total                                                 3438                282.9

(The class column is cut to fit; the tables that ``make hold-classes``
writes under ``build/checks/hold`` have the same rows. ``output port eg_*``
at the top is the peak's egress data on its way to the top's ports.)

The repair margins are 8 ps in the partitions and 5 ps at the top, yet the
median path through a hold buffer kept 21 to 97 ps. Much of the count was
padding beyond the aim, not need.

Causes and changes
------------------

Each change was judged on the placement and tree, or on a trial build,
before the release build. ``make hold-rerepair-LEVEL``
(``flow/hold_rerepair.tcl``) takes a level's hold buffers out of its
database after the tree and repairs hold again, each way in turn, on the
same placement and tree. On the release 1.1 lane (hold margin 8 ps, worst
hold -78.8 ps with the buffers out):

.. list-table::
   :header-rows: 1

   * - Repair after the tree
     - Hold buffers
     - Worst hold
   * - buffers alone, as in release 1.1 (BUFx2 1,658, BUFx4 895)
     - 2,553
     - +8.15 ps
   * - with the hold cells HB1xp67 to HB4xp67
     - 1,301
     - +8.15 ps
   * - the same, padding only the ends that miss the margin
     - 1,089
     - +8.01 ps
   * - the same, and buffers beyond the margin taken out again
     - 1,015
     - +8.01 ps

1. **Hold cells.** The platform's list of cells bars every fractional-drive
   cell (``*xp*``), the four hold cells among them, so hold repair padded
   with BUFx2 and BUFx4 at 10 to 14 ps apiece at the fast corner. The hold
   cells give more delay for their area, and halve the count (2,553 to
   1,301 above). They are allowed only while hold is repaired
   (``hold_repair`` in ``flow/hold_repair.tcl``): allowed in every step of a
   trial build, the repair of slew and load took HB1xp67 as buffers on the
   top's setup paths (49 to 59 ps each at SS), and the top's setup in the
   flow's final report fell from +50.1 to +20.0 ps.

2. **Padding beyond the margin.** The router's hold repair also pads ends
   that already meet the margin. On the release 1.1 lane's global routes,
   249 ends under 8 ps (the worst at -2.2 ps, TNS -7.9 ps) took 836
   buffers. On a trial build made before the routed repair was changed
   (``5214760``), that repair took 488 buffers for the 4 ends under its
   6 ps. At the release 1.1 top's global routes one end
   (``u_reg_frontend.port_wdata[13]``, -14.5 ps) stayed behind from the
   fourth round to the last (the 26th) while 1,556 buffers went in
   elsewhere, after the repair after the tree had stopped at its cap of
   1,886 buffers (1,882 inserted). Now:

   - every hold repair pads only the ends that miss the margin (the
     router's option for it is set in ``tools/pnr.mk``,
     ``HOLD_REPAIR_ARGS``, and in ``tools/routed_timing.tcl``);
   - after the tree and on the global routes, hold is repaired on its own
     after setup (``flow/sram_clock_attach.tcl``, and
     ``flow/grt_repair.tcl`` in place of the stock step's repair, with
     ``SKIP_INCREMENTAL_REPAIR``);
   - each hold buffer whose path keeps the margin at every corner without
     its delay is taken out again, those with the most slack first
     (``hold_trim``), and any end that then falls under the margin is
     repaired once more;
   - the routed repair of the partitions (``tools/routed_timing.tcl``) pads
     only missed ends: 4 buffers for the same 4 ends.

3. **Lane scan order.** The lane's chains were stitched by place before the
   tree, so neighbouring flops often hung on different leaves and each such
   link needed hold buffers for the skew between them: 937 scan-shift
   buffers. The lane now restitches its chains along the tree's leaves
   after the tree, as the peak has done since release 1.0
   (``flow/clock_scan.tcl``, ``flow/scan_restitch.tcl``): in the release
   1.2 lane 2,352 of 2,486 links stay within one of 135 leaves, and the
   class holds 51 buffers. The chains keep their lengths, 622 and 623
   flops.

4. **Lane record banks.** The SRAM clock pins come off the clock net while
   the tree is built and join the register tree afterwards, each through a
   buffer of its own. Fed two levels above a leaf through the leaf's own
   cell (BUFx2 or BUFx3), the four banks were clocked at 323 to 347 ps at
   the fast corner, against 341 to 353 ps at the registers whose write data
   binds; with the banks' 50 ps hold time, their write data took 1,453
   buffers and their addresses 24. Fed three levels above the leaf through
   a BUFx6f (``SRAM_CLOCK_LEAD``, ``SRAM_CLOCK_CELL`` in
   ``flow/dwe_lane/config.mk``), they are clocked at 283 to 291 ps, 56 to
   63 ps ahead of those registers, and neither class takes a buffer. The
   lane's SRAM paths keep at least 196 ps of setup at SS in release 1.1;
   its worst setup path in release 1.2 is an adder between two registers.

5. **The top after its latency ECO.** The top's partition clock pins and
   register tree are set on extracted wires after routing
   (``flow/dwe_top/latency_eco.tcl``), after the last hold repair. The
   release 1.1 top's padding hid what that move does to hold. On a trial
   build with changes 1 to 4 (the flow of ``f17e29a``, ``signoff run
   signoff/dwe_top.toml --only slack,electrical``), sign-off's slack check
   failed hold at
   ``eg_ready`` into the peak by 18.1 ps at FF, and flat timing at the
   peak's ``eg_*`` group by 6.1 ps. The top now repairs hold on extracted
   wires at both corners after the ECO (``flow/dwe_top/routed_hold.tcl``
   with ``tools/routed_timing.tcl``), which added 14 hold buffers and sized
   the port buffer at ``eg_ready`` up to HB4xp67, the same in the release
   build. On the trial build's top (the flow of ``bf2b4bd``), sign-off's
   slack check then read +5.2 ps of hold, and ``make flat-timing
   CHECK_STAGE=routed`` passed with +6.1 ps of hold over the whole design
   at FF.

Release 1.2
-----------

``make hold-classes`` on the release 1.2 layouts (the build of
``c369016``):

.. code-block:: text

  Hold buffers of dwe_lane by class: 525 classified, 0 not
  class                                      mode  buffers  fast  slow area_um2  min_ps median_ps
  register to register                       func      439   439     0     28.5    10.7     20.2
  scan shift (flop to scan input)            shift      51    51     0      3.4    13.3     21.1
  input port cell_*                          func       30    30     0      3.0    16.4     19.3
  scan input port scan_in                    shift       4     4     0      0.3    10.4     18.5
  input port rst_n                           func        1     1     0      0.1    20.6     20.6
  total                                                  525                 35.4

  Hold buffers of dwe_peak by class: 332 classified, 0 not
  input port res_*                           func      242   242     0     22.6     7.6     16.8
  scan shift (flop to scan input)            shift      64    64     0      3.9     6.9     17.4
  input port ctl_*                           func       14    14     0      1.2     6.7     18.1
  register to register                       func        8     8     0      0.5    24.5     29.0
  scan input port scan_in                    shift       2     2     0      0.2    11.4     16.6
  scan input port scan_en                    shift       1     1     0      0.1    17.9     17.9
  input port eg_*                            func        1     1     0      0.1    16.0     16.0
  total                                                  332                 28.5

  Hold buffers of dwe_top by class: 919 classified, 0 not
  input port ig_*                            func      799   799     0     72.5     6.9     19.7
  scan shift (flop to scan input)            shift      62    62     0      4.0     8.7     17.2
  input port reg_*                           func       40    40     0      3.4     6.2     12.4
  partition output dwe_lane res_* to flop    func       12    12     0      1.0    45.7     57.2
  output port eg_*                           func        5     5     0      0.3    74.1     78.1
  scan input port scan_en                    shift       1     1     0      0.1    18.6     18.6
  total                                                  919                 81.3

.. list-table:: Hold buffers by level
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - ``dwe_lane`` (each of four)
     - 3,381
     - 525
   * - ``dwe_peak``
     - 1,152
     - 332
   * - ``dwe_top``
     - 3,438
     - 919
   * - chip
     - 18,114
     - 3,351

The cell area of the hold buffers fell from 1,507 um2 over the chip
(4 x 281.6 + 97.5 + 282.9) to 251 um2 (4 x 35.4 + 28.5 + 81.3).

What stays
----------

- **Lane, register to register (439 a lane, 1,756 over the chip).** 309 of
  them sit between ``u_magnitude.cand`` and ``u_select.acc``, two pipeline
  stages on different stage gates. Their clocks part at the root: each
  stage gate drives a tree of its own, about 110 ps from the root's first
  buffer to the registers at the fast corner, so the early and late derates apply to both branches in full and
  the reconvergence credit covers only the root. The skew between the two
  registers is about 2 ps on the placement's estimates and 9 ps on the
  extracted wires. Two trial runs of the lane's flow from its placement,
  with ``CTS_ARGS`` changed on the command line to a skew bound of 10 ps
  in place of 25, and to no skew spent on timing, left the lane at the same
  525 buffers: the tree has 4.7 ps of skew before routing either way. Letting the
  tree builder copy the stage gates towards the leaves, so that the
  branches share more of their way, would add clock gates that sign-off's
  structural checks pair with the RTL, and was not tried.
- **Top, ``ig_*`` inputs (799).** The ingress head registers sit behind
  their stage gate; in release 1.1 they were clocked about 40 ps at FF
  after the register that sign-off's budget counts from, and the top's flow repairs these inputs
  against a budget 30 ps early (``SDC_INPUT_HOLD_MARGIN``), the margin that
  closed flat hold in release 1.1 (``doc/budgets.rst``). That margin stays.
- **Peak, ``res_*`` inputs (242).** The lanes' results, whose budget
  counts from the mean arrival at the peak's registers. Their paths were
  not analysed further.

Target
------

The target of at most 9,000 hold buffers over the chip (half of release
1.1) is met with 3,351. No class was left after three failed attempts, so
``signoff/pending`` gains no row for it.
