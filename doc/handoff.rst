Hand-off and integration notes
==============================

Namangan-DWE goes out as three routed levels: the top ``dwe_top`` with four
instances of the lane ``dwe_lane`` and one of the peak ``dwe_peak``. The
lanes share one constraint set, and the peak has its own. This page says
what the hand-off holds, how the partitions must be integrated, and what is
still open. Unless a figure names another run, it comes from the clean
rebuild at commit ``935aad8``, signed off at ``1e034c5`` as ``signoff-30``
(lane), ``signoff-31`` (peak) and ``signoff-32`` (top), and from the
project's checks (``make checks``) on the same layouts.

Hand-off folder
---------------

``make handoff`` runs after ``make signoff`` and collects, into
``build/handoff/LEVEL/``, the files below. It rebuilds nothing. Any missing
input stops it, and so does a layout or constraint file that differs from
the one that the level's sign-off run read (the run's report lists their
checksums), or a top GDS without the partitions' layouts in it. The
sign-off outputs are read from ``build/signoff`` (``HANDOFF_SIGNOFF=DIR``
for another place), and the runs are named from ``runs/runs.csv``, whose
recorded slacks must match the reports (``HANDOFF_RUNS='dwe_lane=RUN ...'``
for others). On the clean rebuild it took 8 to 9 minutes on 4 threads,
most of it in the comparison below.

.. list-table::
   :header-rows: 1

   * - File
     - Levels
     - Contents
   * - ``LEVEL.odb``
     - all
     - routed database, in the router's own format (other tools take the
       DEF)
   * - ``LEVEL.def``
     - all
     - routed layout, with the partitions and SRAMs as placed blocks
   * - ``LEVEL.gds``
     - all
     - layout stream; the top's holds the lane's and the peak's layouts
   * - ``LEVEL.v``
     - all
     - gate-level netlist of the routed layout
   * - ``LEVEL.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - all
     - parasitics that sign-off extracted for each corner
   * - ``LEVEL.lef``
     - lane, peak
     - abstract: outline, pins and obstructions on M1 to M5
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - lane, peak
     - timing models at SS, TT and FF
   * - ``LEVEL.sdc``
     - all
     - source constraints, both modes in one file
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - all
     - written form of the constraints, one file a mode

The kit draws no layout for its SRAMs: ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32`` appear in every GDS as empty
cells of those names, and the receiving team must stream in its own
memories under them. ASAP7 has one set of extraction rules, so the three
SPEF files of a level are the same extraction under three names.

The LEF, Liberty and written constraints of the partitions are also
committed under ``handoff/``, since the top reads them and a receiving team
reads them as text. Sign-off holds them equal to the ones just built
(``[[rebuilt]]`` in ``signoff/dwe_lane.toml`` and ``signoff/dwe_peak.toml``).
The layout flow makes these copies in the same step as its partition views,
with the layout tool's header line taken off, so that they exist before
sign-off runs. After the release layouts are signed off, ``make handoff``
and then ``make handoff-commit`` renew ``handoff/``.

``handoff/manifest.txt`` is written by ``flow/handoff/manifest.py`` in every
``make handoff``. It lists each file with its size, its SHA-256, the commit
and the sign-off run it comes from, and whether a rebuild gives the same
bytes. Five clean builds of the lane, in clones at ``c5c4135``, ``9230f71``
and ``1e034c5`` (between which only the peak's floorplan changed), gave the
same DEF, database, netlist, LEF and Liberty byte for byte. Their GDS files
differed only in the dates of the library and structure headers, and two
extractions of the top's layout by sign-off (``signoff-32`` and a later
partial run) only in the ``*DATE`` line of the SPEF. For these two kinds the
manifest adds a checksum taken without the dates, on which the five lane
streams agree. Two runs of ``make handoff`` on the same layouts wrote the
same written constraints and views.

Constraints in written form
---------------------------

The source constraints (``constraints/dwe_lane.sdc`` and
``constraints/dwe_peak.sdc``) serve both modes and count every port budget
from the mean clock arrival at the partition's registers, through a helper
of the sign-off tool (``at_mean_arrival clk``). That helper only exists
where sign-off is installed. The written form is the same set with the mode
chosen, every variable and budget written out, and the helper's answer
replaced by what it resolves to on the routed layout::

   set_input_delay -clock clk -reference_pin [get_pins {u_sums.cand[4]$_DFF_P_/CLK}] \
       -max 530 [get_ports {cell_* rst_n}]

The reference pin is the register clock pin whose arrival lies nearest the
mean at SS, TT and FF together. ``flow/handoff/extract.tcl`` first extracts
the routed DEF with the kit's rules and via resistances, which gives the
parasitics that sign-off extracts (on the clean rebuild all three levels'
came out equal to sign-off's byte for byte, but for the date line). Then
``flow/handoff/write_sdc.tcl`` reads the source file in the timer with all
three corners loaded, takes the pin that the helper chose, and writes the
file. It also writes ``set_propagated_clock``, which the helper sets as a
side effect, and ``set_units``, since the source relies on the library's
units. The top's constraints are written the same way in ``make handoff``,
once the partitions' views exist, but are not committed.

``make handoff-compare`` times each level in both modes at SS, TT and
FF, once with the source form and once with the written form, on the same
DEF and sign-off's parasitics, and compares the setup and hold slack of
every endpoint. Sign-off resolves the source form in one session a corner,
so each corner gets its own nearest register, while the written form has
one pin for all three. The comparison fails on any endpoint that one form
times and the other does not, and on any slack difference above 3 ps.
Every budget is a multiple of 10 ps, so a budget, latency or mode written
wrong shows. A written lane form with a 540 ps budget on the cell inputs in
place of 530 failed at 11.5 ps.

The written forms were read back and time every level as the source forms
do: over the three levels, both modes, the three corners and every
endpoint, the largest slack difference was 1.55 ps, on the lane's hold in
``func`` at SS (``make handoff`` on the layouts of ``signoff-30`` to
``signoff-32``). Ten of the 18 comparisons agreed within 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Largest setup difference (ps)
     - Largest hold difference (ps)
   * - ``dwe_lane``
     - 1.53
     - 1.55
   * - ``dwe_peak``
     - 1.54
     - 1.19
   * - ``dwe_top``
     - 1.14
     - 0.60

Lane
----

``dwe_lane`` is 135.648 x 110.160 um, with its four ``fakeram_256x128``
macros in one row and the logic between them (``doc/floorplan.rst``). The
top places ``u_lane0`` and ``u_lane1`` as they are (R0) and ``u_lane2`` and
``u_lane3`` mirrored about x (MX), so that every lane's pins face the spine.

Pins
~~~~

Every signal pin is on the north edge, on M5, in three groups. Within a
group the pins run west to east in the order given, each bus from bit 0 up.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - Pins in order
   * - cell input
     - 48.0 to 50.8
     - ``cell_valid``, ``cell_first``, ``cell_final``, ``cell_close``,
       ``cell_known``, ``cell_bit``, ``cell_beat[7:0]``, ``cell_i[7:0]``,
       ``cell_q[7:0]``
   * - control
     - 51.8 to 52.8
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - results
     - 84.9 to 90.6
     - ``res_valid``, ``res_close``, ``res_beat[7:0]``, ``res_state[2:0]``,
       ``res_metric[15:0]``, ``res_i[15:0]``, ``res_q[15:0]``

The supply pins are the M5 straps of the partition's grid: 25 for ``VDD``
and 25 for ``VSS``, 0.12 um wide, running the height of the core (y = 1.07
to 109.09 um), a pair every 5.4 um from x = 1.5 um. The top's M8 straps
cross them and reach them through via stacks (see the top's grid below).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The lane constraints assume that ``clk`` reaches the lane pin 185 ps after
the die's clock edge at SS, and the top must deliver that within 30 ps, to
all four lanes as nearly alike as its tree allows. Inside the lane the
registers sit 201.0 ps behind the pin at SS (mean of 2,490 flops, none
farther than 22.0 ps from it) and 117.9 ps at FF.

``rst_n`` is the top's synchronized core reset, registered once at the top
and again at the lane input, and used as a synchronous reset. It has the
input budget of the cell ports.

Every flop is a scan flop. The four chains are stitched after placement:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shifted out
   * - 0
     - 622
     - true
   * - 1
     - 623
     - inverted
   * - 2
     - 622
     - true
   * - 3
     - 623
     - inverted

Each chain runs from its ``scan_in`` bit out from the north edge on one half
of its band and back on the other, and ends on its ``scan_out`` bit. Clock
gates take ``scan_en`` as their test enable. ``scan_en`` is held at 0 in
``func`` and 1 in ``shift``. ``make check-scan-dwe_lane`` shifted every
chain through on the routed netlist.

Port budgets
~~~~~~~~~~~~

Budgets are the port delays of the constraints, in ps from the mean clock
arrival at the lane registers. Every ``-min`` delay is 0. The functional
budgets are the same in both modes, and the scan ports get half the period
of the mode. ``doc/budgets.rst`` derives them and records the one rebudget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - ``func`` (1,000 ps)
     - ``shift`` (10,000 ps)
   * - ``cell_*``, ``rst_n``
     - in
     - 530
     - 530
   * - ``res_*``
     - out
     - 600
     - 600
   * - ``scan_en``, ``scan_in``
     - in
     - 500
     - 5,000
   * - ``scan_out``
     - out
     - 500
     - 5,000

Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs see 10 fF.

SRAMs
~~~~~

The kit's ``fakeram_256x128`` has a typical Liberty view only, which the
lane uses at every corner. Its cell delays carry a derate of 1.10 late and
0.90 early, against 1.05 and 0.95 on the standard cells, and every slack
through the macros is an estimate on that basis.

Spare cells
~~~~~~~~~~~

The spare cells are being added to each partition and the top. Their count,
mix and places will be given here with the layouts that carry them.

Open items
~~~~~~~~~~

The lane passed sign-off (``signoff-30``: +81.5 ps setup at SS, +9.4 ps hold
at FF). Its clock pins are open at the top: ``check-clocks`` on the clean
rebuild read ``u_lane0`` and ``u_lane2`` at 144.7 and 144.2 ps at SS,
outside the 30 ps allowance of 185 ps, and ``u_lane1`` and ``u_lane3`` at
170.5 and 168.9 ps.

Peak
----

``dwe_peak`` is 33.696 x 232.200 um, a strip along the die's east edge
placed as it is (R0). Its four ``fakeram7_256x32`` map macros stand in a
column on the east side in two pairs, with a logic strip of 22.7 um to their
west (``doc/floorplan.rst``).

Pins
~~~~

The pins are on M4, on the west edge facing the spine and on the east edge
facing the die's egress ports. They run south to north in the order given.

.. list-table::
   :header-rows: 1

   * - Edge
     - y (um)
     - Pins in order
   * - west
     - 119.0 to 140.1
     - ``res_valid[3:0]``, ``res_close[3:0]``, ``res_beat[7:0]``, then for
       each lane ``j`` from 0 to 3: ``res_metric``, ``res_state``,
       ``res_i`` and ``res_q`` of that lane
   * - west
     - 140.2 to 141.1
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - west
     - 141.2 to 145.3
     - ``ctl_tile[7:0]``, ``ctl_last[7:0]``, ``ctl_satellite[4:0]``,
       ``ctl_failed``, ``ctl_error[2:0]``, ``ctl_error_symbol[7:0]``,
       ``ctl_error_beat[7:0]``, ``sts_done``, ``sts_failed``
   * - east
     - 109.6 to 122.3
     - ``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_kind[1:0]``,
       ``eg_data[127:0]``

The supply pins are M5 straps as in the lane: 6 for ``VDD`` and 6 for
``VSS``, 0.12 um wide, y = 1.07 to 231.13 um, a pair every 5.4 um.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The peak constraints assume 225 ps at the peak's ``clk`` pin at SS, and the
top must deliver that within 30 ps. The registers sit 285.3 ps behind the
pin at SS (mean of 3,034 flops) and 173.5 ps at FF. The register farthest
from the mean, ``u_egress.g_slot[7].word[14]``, lies 49.2 ps from it at SS,
against the 50 ps that the project's check allows. Reset is as for the lane,
with the budget of the ``ctl_*`` ports.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shifted out
   * - 0
     - 758
     - true
   * - 1
     - 759
     - inverted
   * - 2
     - 758
     - true
   * - 3
     - 759
     - inverted

The chains are stitched as in the lane, from the west edge.
``make check-scan-dwe_peak`` shifted every chain through.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - ``func`` (1,000 ps)
     - ``shift`` (10,000 ps)
   * - ``res_*``
     - in
     - 570
     - 570
   * - ``ctl_*``, ``rst_n``
     - in
     - 600
     - 600
   * - ``sts_*``
     - out
     - 580
     - 580
   * - ``eg_ready``
     - in
     - 570
     - 570
   * - ``eg_valid``, ``eg_data``, ``eg_kind``, ``eg_last``
     - out
     - 570
     - 570
   * - ``scan_en``, ``scan_in``
     - in
     - 500
     - 5,000
   * - ``scan_out``
     - out
     - 500
     - 5,000

Inputs are driven by a ``BUFx2_ASAP7_75t_L``. The ``sts_*`` outputs see
10 fF, and the egress outputs 5 fF, since they reach the die edge through
one port buffer of the top.

SRAMs
~~~~~

``fakeram7_256x32`` has a typical view only and carries the same 1.10 and
0.90 derates as the lane's macros.

Spare cells
~~~~~~~~~~~

The spare cells are being added to each partition and the top. Their count,
mix and places will be given here with the layouts that carry them.

Open items
~~~~~~~~~~

``signoff-31`` is OPEN on setup at SS in ``func``: -26.4 ps on 2 of 6,247
endpoints, from ``eg_ready`` to the enable of the egress port register's
clock gate. Commit ``61e5b98`` holds that register by its load select
instead of a clock gate, and awaits a layout and a run. The peak's
global route needed its map pairs 20 um in from the core's ends and a
placement density of 0.55, so its routing margin stays open
(``runs/peak_clean_rebuild.rst``).

Top
---

``dwe_top`` is 356.4 x 236.6 um. Its own logic (ingress, sequencer,
register port, reset synchronizers, aiding table and bus stations) lies in
a west strip and along the spine.

Placement of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner (um)
     - Orientation
   * - ``u_lane0``
     - 36.288, 2.160
     - R0
   * - ``u_lane1``
     - 176.256, 2.160
     - R0
   * - ``u_lane2``
     - 36.288, 124.272
     - MX
   * - ``u_lane3``
     - 176.256, 124.272
     - MX
   * - ``u_peak``
     - 316.224, 2.160
     - R0

The lanes stand in two rows of two around the 11.95 um bus spine, and every
x position is a multiple of 0.432 um, which keeps the lane pins (M5) and
the peak pins (M4) on the top's tracks. The top routes over the partitions
on M6 and M7 only.

Bus stations and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Two register stages of the top stand between the partitions: the west
station (``u_station_west``), one register set for each lane's cell port,
and the east station (``u_station_east``) between the lane outputs and the
peak input. Placement spreads both along the spine, each register set near
the partition pins that it joins: the west station's 124 flops lie between
x = 25.8 and 225.3 um, the east station's 221 between x = 124.5 and
312.6 um. From the west port to the east port a final-pass beat takes 15
cycles against the 17 allowed (``doc/plan.rst``, "Pipeline and latency"),
so two more stations could still be added without breaking the limit. The
top's bench measured the 15 cycles in ``signoff-32``
(``bench_latency_cycles``).

Clock tree
~~~~~~~~~~

``clk`` enters at the north edge (x = 171.9 um, M5). A ``BUFx16f`` root at
the die centre (178.2, 118.3 um) feeds one branch to each partition pin and
the tree of the top's own registers. The tree hook pads each partition
branch to its target on placement estimates, and the estimates are longer
than the extracted routes.

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed at SS (ps)
     - SS, extracted (ps)
     - FF, extracted (ps)
   * - ``u_lane0/clk``
     - 185
     - 144.7
     - 86.0
   * - ``u_lane1/clk``
     - 185
     - 170.5
     - 96.1
   * - ``u_lane2/clk``
     - 185
     - 144.2
     - 85.7
   * - ``u_lane3/clk``
     - 185
     - 168.9
     - 94.8
   * - ``u_peak/clk``
     - 225
     - 206.0
     - 121.2

The lanes spread over 26.3 ps at SS. The top's own ``clk`` registers sit at
a mean of 392.4 ps at SS, close to the lane registers' 185 + 201.0 ps that
the constraints assume. ``clk_reg`` enters beside ``clk`` and has a tree of
its own for the register port's 121 flops (mean 166.7 ps at SS).

Grid and bumps
~~~~~~~~~~~~~~

The top has M1 and M2 rails in its own rows and the partitions' M5 straps
there too. Over the whole die runs a mesh of 1.6 um straps, a ``VDD`` and a
``VSS`` strap every 5.4 um on M8 and every 10.8 um on M9. The M8 straps meet
the partitions' M5 pins through via stacks of one column of cuts, 80 nm
apart, in six rows. The M9 straps are the top's supply pins. The supply
comes in over bumps on a 50 um pitch, ``VDD`` and ``VSS`` alternating in a
checkerboard, each with a 16 um pad that feeds the M9 straps of its rail
under it: 23 ``VDD`` and 22 ``VSS`` bumps (``signoff/dwe_top.toml``).

IR drop
~~~~~~~

The 3% static drop per rail is split into 1% inside each partition and 2%
in the top's grid. The partitions read 0.31% (lane, ``signoff-30``) and
0.38% (peak, ``signoff-31``). Sign-off draws each partition's current from
one row of its M5 pins, and on that loading the top reads 4.92% on ``VDD``
and 7.01% on ``VSS`` at ``u_peak`` (``signoff-32``), both listed as
``tool:`` rows in ``signoff/pending``. The project's own check,
``make check-partition-ir``, spreads each partition's current over all its
pins, as the partition draws it, and read at most 1.24% on ``VDD`` and
1.56% on ``VSS`` on the same layouts. With the larger partition drop
(0.38%) added, the worst rail comes to 1.94%, inside the 3%.

Register port crossings
~~~~~~~~~~~~~~~~~~~~~~~

``clk_reg`` (10 ns) is asynchronous to ``clk``. Every path between them is
bounded to one core period with ``set_max_delay -ignore_clock_latency`` and
has no hold check.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - request level (``u_reg_frontend.request``)
     - ``clk_reg`` to ``clk``
     - two-flop synchronizer, not on the core reset
   * - address, direction, write data (``u_reg_frontend.hold_*``)
     - ``clk_reg`` to ``clk``
     - held from one cycle before the request rises until it falls, taken
       on the synchronized request's rising edge
   * - acknowledge level (``u_regfile.core_ack``)
     - ``clk`` to ``clk_reg``
     - two-flop synchronizer
   * - read data (``u_regfile.core_rdata``)
     - ``clk`` to ``clk_reg``
     - held while the acknowledge is high, taken when the synchronized
       acknowledge is high
   * - ``rst_n``, ``rst_reg_n``
     - outside to each domain
     - asserted asynchronously, two-flop reset synchronizers, bounded to
       1,000 ps with no hold check

Open items
~~~~~~~~~~

``signoff-32`` is OPEN on the two ``tool:`` IR rows above and on
``levels`` while the peak is open. ``check-clocks`` fails on ``u_lane0`` and
``u_lane2`` (table above).
