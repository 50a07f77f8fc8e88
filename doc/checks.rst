Design checks
=============

Namangan-DWE is signed off level by level: the lane, the peak and the top
each get a full ``signoff run``. A few of the project's targets lie outside
what that run measures, and short scripts of our own cover them. Each script
lives in ``flow/checks/``, is run by a make target of ``flow/checks.mk``,
prints what it measured, one line an item, and exits 1 on a miss. An input
that is missing is a miss too.

Running them
------------

.. code-block:: sh

   make -k checks                     # all of them
   make check-scan-dwe_top            # or any one target below
   make flat-timing CHECK_STAGE=routed CHECK_STAGE_dwe_top=placed
   make check-partition-ir GRADE=m256 PARTITION_IR_EXTRA=dwe_lane=5.696
   make cell-breakdown                # not part of checks

By default every check reads the layouts that sign-off wrote
(``build/signoff/LEVEL/layout/final.v`` and ``final.def``, and
``parasitics/SS.spef`` and ``FF.spef``). ``CHECK_STAGE`` selects the flow's
routed results (``6_final.*``) or its placed ones (``3_place.*``) instead,
for all levels or, with ``CHECK_STAGE_LEVEL``, for one. A placed level has no
extracted parasitics, so the timer estimates them from the placement, and its
clock tree is not built yet: placed figures only show that a script runs.
Everything is written under ``build/checks``.

``make checks GRADE=1100`` runs the same checks on the 1.1 GHz grade. They
read the grade's sign-off runs (``build/signoff/LEVEL_1100``) or its flow
results in ``build/g1100/flow``, write under ``build/g1100/checks``, and give
the top's IR check the grade's partition runs. Make exports ``DWE_GRADE``,
so every timer session reads the constraints at the grade's period, and each
session's clock period is checked against its grade (909 ps, or 1,000 ps for
the release, and 10 ns in ``shift``): constraints read at the wrong grade
stop the check.

``make checks GRADE=m256`` runs them on the derivative M256. Its top holds
the derivative's own lane and release 1.3's peak, reused as it was signed
off, so the checks take each level from where it was built:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout and views
     - Sign-off run
   * - ``dwe_lane``
     - ``build/gm256/flow``
     - ``build/signoff/dwe_lane_m256``
   * - ``dwe_peak``
     - ``build/flow`` (release 1.3)
     - ``build/signoff/dwe_peak``
   * - ``dwe_top``
     - ``build/gm256/flow``
     - ``build/signoff/dwe_top_m256``

Results go under ``build/gm256/checks``, and the IR check reads the peak's
power and own drop from release 1.3's run. Every session reads the
constraints with ``DWE_GRADE=m256`` and must find the release's 1,000 ps,
except the peak's own clock session, which reads ``constraints/dwe_peak.sdc``
without ``DWE_GRADE``, as the peak's sign-off run did. A variant that
reuses a partition names it in ``CHECK_REUSED`` (``flow/checks.mk``), and
``REUSED_PEAK`` of the flow sets it for the derivative.

``make checks GRADE=wide`` runs them on the wide derivative in the same way
as on the grade, since it builds every level again and reuses nothing. The
checks read its sign-off runs (``build/signoff/LEVEL_wide``) or its flow
results in ``build/gwide/flow``, write under ``build/gwide/checks``, and
give the top's IR check the derivative's partition runs and the bumps of
``signoff/dwe_top_wide.toml``. Every session reads the constraints with
``DWE_GRADE=wide`` and must find 1,000 ps. The outline check holds its die
to the 2:1 that its floorplan is solved for.

The clock and flat sessions run in OpenSTA, which times as sign-off does.
The layout tool's own timer is about six times faster (40 s for the whole
set against 8 minutes) and serves for a first look
(``CHECK_TIMER='$(PNR_TCL)'``), but on the same lane it read the setup WNS
13 ps short of sign-off's and a flat hold 3 ps long.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
   * - ``check-scan-LEVEL``
     - the level's netlist, and the partitions' for the top
     - every chain shifts exactly its length, with the inversion of its QN
       count, on one clock
   * - ``check-outline``
     - the top's DEF and the partitions' LEF views
     - die aspect within 0.05 of the floorplan's (1.45 to 1.55, the wide
       derivative 1.95 to 2.05), plain channels at most 12 um
   * - ``check-vt``
     - every level's DEF
     - SLVT at most 28% of the logic cells, per level and over the chip
   * - ``check-clocks``
     - every level's netlist and parasitics, alone and flat
     - each clock's flops within 50 ps of their mean, partition clock pins
       within 30 ps of the latency that their constraints assume
   * - ``check-layers``
     - every level's DEF, the partitions' LEF views
     - supply straps on both M8 and M9 at the top and no other net there, no
       view pin or obstruction above M5
   * - ``flat-timing``
     - every level's netlist and parasitics, flat
     - no negative setup or hold slack, in both modes at SS and FF
   * - ``check-partition-ir``
     - the top's sign-off layout and power, the partitions' power and drop
     - static drop at most 2% per rail, with each partition's current spread
       over its M5 pins, and that drop plus the partition's own at most 3%
   * - ``cell-breakdown``
     - every level's DEF and synthesized netlist
     - every placed cell has a known origin
   * - ``hold-classes``
     - every level's routed database and extracted parasitics, in the
       layout tool
     - every hold buffer has a class (the path it repairs); not part of
       checks
   * - ``check-sram-derate``
     - the derivative's synthesized lane and ``constraints/dwe_lane.sdc``
     - the file reads cleanly, and a copy without ``fakeram7_256x256`` in
       its list stops the read; not part of checks

The partitions' start utilization (52%) is held by ``make check-LEVEL``
(``flow/check_floorplan.py``) on the placed DEF, and sign-off's routing check
holds signal and supply wires to each level's top layer (M5 in the
partitions, M7 and M9 at the top). Neither is repeated here. The proofs that
stand in for tests of mutant survivors (``make proofs``, four mutants, one
of them on revision B's register file) and the lane's differential run
against a sign-off mutant build (``make lane-diff``) belong to the
testbench and are described in ``tb/README.rst``, as are the top-level
bench in two simulators (``make sim-verilator``, ``make sim-fourstate``),
the reference model's unit tests (``make model-test``) and the long
revision B run (``make eco-wrap-test``).

On the derivative's first routed build, with the sign-off runs in
``build/signoff/dwe_lane_m256`` and ``dwe_top_m256`` (not yet recorded in
``runs/runs.csv``) and release 1.3's peak run, every check passed with
``GRADE=m256``. In one ``make -k checks GRADE=m256`` of 10.4 minutes all
but ``check-partition-ir`` passed, and that one stopped because the peak's
sign-off run was being repeated and had no report. Run again on the
repeated run, it passed too. The outline is 355.536 x 236.592 um (1.503 to
1), the chip 8.8% SLVT, and all 25 of the top's chains and the four of each
partition shifted.

On the release 1.1 layouts (``signoff-39`` to ``signoff-41``, commit
``9427057``) every check passed (``make -k checks``). On the release 1.0
layouts (``signoff-36`` to ``signoff-38``, commit ``ab1293d``)
``flat-timing`` had failed on the whole design's hold at three of the top's
input ports (``doc/budgets.rst``).

Hold buffers
------------

``make hold-classes`` (``flow/hold_classes.tcl``) runs in the layout tool on
each level's routed database with the flow's extracted parasitics, both
corners loaded, and writes ``build/checks/hold/LEVEL.txt`` and a row a
buffer in ``LEVEL.txt.csv``. Each cell that hold repair added (``hold<n>``)
goes into a class by the startpoint and endpoint of the worst early path
through its output: input port by group, output port, SRAM read data,
address, write data or enable, partition pin, scan input (``SI``) or
register to register. The endpoint gives the mode that asks for it, and the
corner with the smaller slack is the one that binds it. A buffer that no
timed path passes, or whose path fits no class, fails the run. ``make
hold-classes-probe`` adds such a buffer to the routed lane and passes only
if the table fails on it (``runs/hold_recovery.rst``). ``make
hold-rerepair-LEVEL`` is a trial that repairs hold again after the tree in
four ways on the same placement and prints the count each way.

Scan shift
----------

``check-scan-LEVEL`` reads the stitched netlist and follows each chain from
``scan_in[i]`` through buffers, inverters and scan flops (``SI`` in, ``QN``
out) to ``scan_out[i]``. That gives the chain's length, its count of
inversions and the clock of every flop, traced back through the tree and the
clock gates to a port. A chain that breaks, ends at another ``scan_out``,
loops, or mixes ``clk`` and ``clk_reg`` fails, and so does any scan flop left
off every chain. An unused spare flop (``spare_NN_flop``, inside a partition
instance too) stands on no chain, with its clock, scan enable and scan
input tied low, and is left out of that count. A spare flop that a
metal-only change puts to use joins a chain of its clock and counts with the
rest, as ``spare_13_flop`` does on chain 21 of revision B's top
(``make checks-revb``). The script then writes a testbench that
holds ``scan_en`` at 1 and clocks a random pattern into every ``scan_in`` for
the longest chain's length plus 128 cycles, one clock at a time while the
other rests. It looks for the pattern at each ``scan_out`` and takes the
first shift at which 128 bits match, straight or inverted. That shift must
equal the traced length and its inversion the parity of the traced count, and
a chain of the resting clock must not move. At the top the 20 partition
chains run on through the partitions' netlists, so all 25 chains are shifted
at once. The simulator runs in four states from unknown flops, with cell
models from the slow-corner Liberty and the testbench's models of the clock
gate and the SRAMs (``tools/README.rst``).

Outline and channels
--------------------

``check-outline`` takes the die from the top's DEF and the core from the
bounding box of its rows. The die's width over its height must lie within
0.05 of the aspect that the floorplan is solved for: 1.5 for release 1.3,
the grade and the derivative M256, and 2.0 for the wide derivative, which
make passes on from the flow's setting (``--aspect``). The partitions are projected onto the x axis, and
each free stretch of the core between them is a strip that runs the full
height. Within each column of partitions the free stretches in y are found
the same way. A stretch that holds one of the top's own macros is the top's
logic strip (the west strip with the aiding table) and is only reported.
Every other stretch is a plain channel and must be 12 um wide or less.
The die area is not compared here, since sign-off holds it to the
configuration's ``die_area_um2`` goal (at most 85,000 um2 for release 1.3,
the grade and the derivative alike).

Threshold mix
-------------

``check-vt`` counts the logic cells of each level's DEF by flavor (``_L`` or
``_SL``), leaving out taps, fill, decap cells and macros. The chip's count is
the top's own cells plus the counts of each partition times its instances
in the top's DEF. Each level and the chip must stay at or under 28% SLVT.

Clocks
------

``check-clocks`` runs the timer in ``func`` mode at SS and FF, once per level
and once flat, and reads the clock arrival of every register, midway between
early and late as the port budgets count it. For each level and clock it
reports the mean arrival over the flops, the insertion delay from the clock
pin and the spread of the SRAMs, and fails a flop that lies more than 50 ps
(5% of the period) from the mean. The top is timed with the partitions'
Liberty views, and there the arrival at each partition's ``clk`` pin must lie
within 30 ps, the allowance of ``doc/budgets.rst``, of the latency that the
partition's constraints assume. That latency is taken from the partition's
own session, as the arrival at its ``clk`` port: 185 ps for each lane of
release 1.3 and the grade, 240 ps for the derivative's lane, whose tree is
shorter, and 225 ps for the peak.
Flat, the same rules hold for each instance, and the pin latency is taken as
the assumed one plus the shift of the instance's mean arrival from that of
the partition's own run. The timer gives no arrival at a hierarchical pin,
and this figure is what the budgets see anyway. Pin latencies are judged at
SS, where they were derived, since the constraints carry one latency for
both corners. The FF figures are reported.

Routing layers
--------------

``check-layers`` sums the wire length of each routing layer in every level's
DEF, apart for signal, clock and supply nets, and prints the table. At the
top, M8 and M9 must both carry supply straps and nothing else. The partitions'
LEF views, which the top routes over on M6 and M7, must have no pin or
obstruction above M5.

Flat timing
-----------

``flat-timing`` links the top's netlist with the lane and peak netlists,
reads each level's parasitics (the lane's four times, with ``-path`` for each
instance) and the top's constraints, and times both modes at SS and FF with
the clocks propagated. For each session it writes the whole design's setup
and hold WNS and TNS, and the worst setup and hold slack through each port
group: ``cell_*`` and ``res_*`` of every lane, ``res_*``, ``ctl_*``,
``sts_*`` and ``eg_*`` of the peak, and the top's own ``ig_*``, ``eg_*``,
``reg_*``, ``scan_in*`` and ``scan_out*`` (``scan_en`` is held by case
analysis in both modes and times nothing). The table goes to
``build/checks/flat/flat_timing.csv`` (ps):

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``mode``, ``corner``
     - ``func`` or ``shift``, ``SS`` or ``FF``
   * - ``instance``, ``ports``
     - ``dwe_top`` and ``all`` for the whole design, ``dwe_top`` and a
       port group for the top's own ports, else an instance and its port
       group
   * - ``pins``
     - pins in the group
   * - ``setup_wns_ps``, ``hold_wns_ps``
     - worst slack, ``none`` where no path is timed
   * - ``setup_tns_ps``, ``hold_tns_ps``
     - total negative slack of the whole design

Each session also times every port of each lane instance, a bus's bits
together and ``clk`` and ``scan_en`` left out, and writes the worst setup
and hold slack to ``build/checks/flat/flat_lane_ports.csv`` (columns
``mode``, ``corner``, ``instance``, ``port``, ``bits``, ``setup_ps`` and
``hold_ps``). The log prints each port in ``func`` mode at both corners,
worst over the four lanes, with the lane that sets the setup figure. A new
lane's budgets are split from these figures (``doc/budgets.rst``). A
negative slack at a port fails, while a port with no timed path, such as
``res_beat`` of ``u_lane1`` to ``u_lane3``, which the top leaves unread, is
only reported.

On the derivative's first build the whole design had +45.0 ps of setup at
SS and +4.1 ps of hold at FF in ``func``. Worst lane port slack in
``func``, over the four lanes (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``cell_*`` (worst of the nine)
     - 655.1 (``cell_i``)
     - 74.6 (``cell_bit``)
     - 821.1 (``cell_i``)
     - 18.8 (``cell_bit``)
   * - ``res_*`` (worst of the seven)
     - 357.1 (``res_valid``)
     - 38.3 (``res_metric``)
     - 622.0 (``res_valid``)
     - 24.6 (``res_metric``)
   * - ``rst_n``
     - 542.6
     - 105.5
     - 763.4
     - 31.8
   * - ``scan_in``, ``scan_out``
     - 173.1
     - 117.3
     - 356.7
     - 61.0

The full table, a row a port and instance, is in
``build/gm256/checks/flat/flat_lane_ports.csv``.

Any negative slack fails, and so does a group with no timed path in ``func``
mode. In ``shift`` mode ``scan_en`` is held at 1, so a group may have no path
there. On the release 1.0 layouts every port group passed, and the whole
design failed hold in ``func`` mode by 6.8 ps at SS and 5.5 ps at FF, on
paths from the top's own input ports. On the release 1.1 layouts, whose top
gives those inputs 30 ps of hold to spare, every slack is positive: the
whole design has +5.6 ps of hold at FF and +72.9 ps of setup at SS
(``doc/budgets.rst``).

The top's file counts its port budgets from ``at_mean_arrival``, which in a
flat session averages over the partitions' registers too. That is how an
integrator who reads the top's source constraints on the whole chip times
it, and it is harder on the top's inputs than the top's own sign-off, which
averages over the top's registers alone (24 ps at SS and 19 ps at FF on the
release 1.0 layouts). The check keeps the harder reading.

Partition current in the IR drop
--------------------------------

Sign-off's IR check, like OpenROAD's solver underneath it, ties a hardened
partition to the top's grid at one node. That node joins the partition's M5
pin straps where they cross its centre row, so the whole partition current
(27 mA for the peak, 46 mA for a lane) leaves the straps at those few
points. In the partition itself the current enters every strap along its
whole length through the rails below, and the partition's own run sees a
drop of 0.4%. The one-row figure therefore rests mostly on the few um of
0.12 um M5 and the six-cut stacks next to the centre row.

``check-partition-ir`` solves the top's network both ways. OpenROAD
(``flow/checks/partition_ir.tcl``) reads the top's sign-off database, loads
every instance with its power from sign-off's ``power/instances.tsv`` and
each partition with the power of its own run, feeds both nets at the bumps
of ``signoff/dwe_top.toml`` and writes the resistor network. The script then
solves it by conjugate gradients, once with each partition on its one node
and once with the node's ties removed and the current spread along every M5
pin strap of the partition, in pieces of one row pitch (0.54 um), each piece
taking its share of the strap length. Resistances are the platform's per
square and per cut (M8 and M9 take M7's, as the platform gives them none).
The one-row solve serves to check the network, as it must repeat sign-off's
figure. The spread solve must stay at or under the top's 2% on each rail,
inside every partition and over the die.

Each partition's own drop, as its sign-off run reads it per rail, is then
added to the top's spread drop at that partition, and the sum must stay at
or under the 3% rail budget. On the release layouts the worst spread drop
was 1.22% on ``VDD`` and 1.53% on ``VSS`` (the whole die), and the worst
sum 1.55% (``VSS`` at ``u_peak``, 1.18% plus 0.37%). The one-row solve gave
4.81% and 6.86%, sign-off's 4.82% and 6.87%. On the derivative's first top,
with the lane's own run and release 1.3's peak run, the worst spread drop
was 1.10% on ``VDD`` and 1.51% on ``VSS``, the worst sum 1.46% (``VSS`` at
``u_peak``), and the one-row solve gave 4.77% and 6.76%. The top's sign-off
run read 2.54% (``VDD``, at ``u_lane1``) and 2.46% (``VSS``, at
``u_lane3``), so there the one-row solve does not repeat sign-off's figure.
The cause was not traced.

Power that a partition's run leaves out can be added with
``PARTITION_IR_EXTRA``, in mW for each instance of the partition
(``dwe_lane=5.696``, or ``'dwe_lane=5.696 dwe_peak=1.0'`` for both). The
partition's current then grows by the ratio of the new power to its run's,
and its own drop is scaled by the same ratio, because a static drop is
linear in the current. That assumes the added power to be spread like the
rest. With an extra power the one-row solve no longer repeats sign-off's
figure. A negative or unreadable power, a partition named twice or a name
other than ``dwe_lane`` and ``dwe_peak`` stops the check before it reads
anything.

The derivative M256 needs it. Sign-off counts each ``fakeram7_256x256``
with the Liberty power of one ``fakeram_256x128``, so a lane's run leaves
out the Liberty power of two of the 256x128 macros that it replaces, 2 x
2.848 mW, and its 24.73 mW becomes 30.43 mW. The net share, which takes
off the 256x256's slightly higher Liberty power, is 5.53 mW a lane
(22.1 mW over the chip), and the run below takes the larger figure. On the
derivative's working build, with the lane's own run and release 1.3's peak
run, ``make check-partition-ir GRADE=m256
PARTITION_IR_EXTRA=dwe_lane=5.696`` passed in 2 minutes on 4 threads. The run without it, on the same build, repeats the
figures above:

.. list-table::
   :header-rows: 1

   * - Rail
     - Figure
     - Limit
     - Lane as signed off
     - Lane with 5.696 mW added
   * - ``VDD``
     - top spread, worst lane
     - 2%
     - 0.95% (``u_lane1``)
     - 1.07% (``u_lane1``)
   * - ``VDD``
     - top spread, whole die
     - 2%
     - 1.10%
     - 1.18%
   * - ``VDD``
     - sum, worst lane
     - 3%
     - 1.22% (``u_lane1``)
     - 1.41% (``u_lane1``)
   * - ``VDD``
     - sum, ``u_peak``
     - 3%
     - 1.41%
     - 1.49%
   * - ``VSS``
     - top spread, worst lane
     - 2%
     - 0.98% (``u_lane2``)
     - 1.12% (``u_lane2``)
   * - ``VSS``
     - top spread, whole die
     - 2%
     - 1.51%
     - 1.61%
   * - ``VSS``
     - sum, worst lane
     - 3%
     - 1.25% (``u_lane2``)
     - 1.45% (``u_lane2``)
   * - ``VSS``
     - sum, ``u_peak``
     - 3%
     - 1.46%
     - 1.52%

The lane's own drop went from 0.28% to 0.34% (``VDD``) and from 0.27% to
0.33% (``VSS``) by the scaling. The peak's drop rises too, though its power
is unchanged, since the lanes' current crosses the same grid. The one-row
solve read 4.79% and 6.80%. The 256x256's Liberty power is drawn at its own
pins, not over the lane, so the lane's scaled drop is an estimate and was
not checked by a lane run.

Cell breakdown
--------------

``make cell-breakdown`` splits each level's placed cells by origin:
synthesized logic (by name from the synthesized netlist), timing repair,
hold buffers, clock tree, port buffers, taps and spares, each known by the
name that its flow step gives and the cell families that step may use. Fill,
decap and macros are counted apart, and the chip total counts each partition
once per instance. A cell whose name and family match no rule fails the
count, and so does a missing file. It is not part of ``make checks``. The
release figures are in ``doc/floorplan.rst``.

SRAM derate
-----------

The kit gives its SRAMs a typical view only, so each level's constraints
derate the macros of their own list by 0.90 early and 1.10 late, and stop
the read on any ``fakeram*`` instance whose master the list lacks. The
lane's list holds ``fakeram_256x128`` for release 1.3 and
``fakeram7_256x256`` for the derivative. ``make check-sram-derate`` holds
the lane's file to this on the derivative's synthesized lane
(``build/gm256/synth/dwe_lane/synth.v``), in two OpenSTA sessions
(``flow/checks/sram_derate.tcl``) with the slow cell libraries and
``fakeram7_256x256.lib``, both at ``DWE_GRADE=m256``. The first reads
``constraints/dwe_lane.sdc`` and must read it to the end. The second reads a
copy with ``fakeram7_256x256`` taken off the list and must stop with the
file's own error for that master. Either session ending otherwise fails the
check, and so does a netlist with no macro in it or a list that has no
``fakeram7_256x256`` to take off. The logs are in
``build/gm256/checks/sram_derate``.

On the derivative's first synthesized lane the check passed:

.. code-block:: text

   sram derate: 2 instances of fakeram7_256x256
   sram derate: constraints/dwe_lane.sdc read cleanly at grade m256
   sram derate: read stopped: Error: dwe_lane.unlisted.sdc, 64 u_records.g_bank[0].g_macro[0].u_sram.u_macro: macro fakeram7_256x256 has no SRAM derate in this constraint set
   sram derate: pass

Given release 1.3's synthesized lane (four ``fakeram_256x128``, which both
files list) in place of the derivative's, the copy read to its end and the
check failed, as it must.

CI
--

CI runs ``make test``, which runs ``.ci/steps`` on a clean checkout. A
setup step checks the lock, runs the model's tests and writes revision B's
and the derivative M256's sources once. Four groups then run side by side,
each writing its own folders under ``build/ci``, and print their steps'
PASS and FAIL lines in a fixed order when they end:

.. list-table::
   :header-rows: 1

   * - Group
     - Steps
   * - release
     - the top's and the peak's function checks (RTL bench, coverage,
       mutants), the four-state run
   * - revision B and variants
     - revision B's bench, the grade's designs, M256's lane and top
       benches, its reset states and mutant proof, the wide derivative's
       benches
   * - lane
     - the lane's function check and mutant proof, synthesis of the three
       levels, the lane placed, its floorplan and scan check, its
       equivalence, and the early sign-off of every level
   * - proofs
     - the mutant survivors' proofs, three solvers at a time, then every
       top's supply bumps against its floorplan

Three groups run sign-off at 4 threads and the proofs take three more
cores, so the machine's 15 cores are full. The summary line counts every
step and gives the wall time. A step that fails shows the last 40 lines of
its log, and a group that ends before reporting a step counts that step as
failed. The times of clean checkouts are in ``runs/release_1.7.rst``, "CI".
