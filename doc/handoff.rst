Hand-off and integration notes
==============================

Namangan-DWE goes out as three routed levels: the top ``dwe_top`` with four
instances of the lane ``dwe_lane`` and one of the peak ``dwe_peak``. The
lanes share one constraint set, and the peak has its own. This page says
what the hand-off holds, how the partitions must be integrated, and what is
still open. Unless a figure names another run, it comes from the release
1.2 build, a clean clone of commit ``c369016`` built with ``make signoff`` on
8 threads and signed off as ``signoff-42`` (lane), ``signoff-43`` (peak) and
``signoff-44`` (top), from the project's checks (``make checks``) on the
same layouts, and from ``make handoff`` in the same clone. Release 1.2
changes no port, budget or constraint of release 1.1; it removes most of
the hold buffers (``runs/hold_recovery.rst``).

Hand-off folder
---------------

``make handoff`` runs after ``make signoff`` and collects, into
``build/handoff/LEVEL/``, the files below. It rebuilds nothing. Any missing
input stops it, and so does a layout or constraint file that differs from
the one that the level's sign-off run read (the run's report lists their
checksums), or a top GDS without the partitions' layouts in it. The
sign-off outputs are read from ``build/signoff`` (``HANDOFF_SIGNOFF=DIR``
for another place), and the runs are named from ``runs/runs.csv``: for
each level the first sign-off run recorded at the build's commit whose
setup and hold equal the report's (``make handoff-record-runs`` records a
build's runs; ``HANDOFF_RUNS='dwe_lane=RUN ...'`` names others, which must
match the same way). In the release clone it ran for about 5 minutes on 8
threads and stopped at the comparison below.

Revision B's top is collected in the same way, as a fourth level named
``dwe_top_revb`` (see "Revision B" below), the 1.1 GHz grade's three
levels as ``dwe_lane_1100``, ``dwe_peak_1100`` and ``dwe_top_1100`` (see
"1.1 GHz grade"), the derivative M256's two as ``dwe_lane_m256`` and
``dwe_top_m256`` (see "Derivative M256") and the wide derivative's three as
``dwe_lane_wide``, ``dwe_peak_wide`` and ``dwe_top_wide`` (see "Wide
derivative"). ``HANDOFF_GRADES=`` leaves all of them out, and
``HANDOFF_GRADES='1100 m256'`` the wide derivative.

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
   * - ``LEVEL.MODE.CORNER.sdc``
     - all
     - written form of the constraints, one file for each mode (``func``,
       ``shift``) and corner (``SS``, ``TT``, ``FF``)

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
sign-off runs. Both partitions passed that check in the release 1.2 runs
(``signoff-42`` and ``signoff-43``, 10 of 10 items each: the LEF, three
Liberty files and six constraint files) and again in the release 1.3 runs
(``signoff-45`` and ``signoff-46``), so the committed views are the
release's. They were written by a clone of ``c7947f5``, whose flow is that
of the release commit and whose layouts the release build repeated byte for
byte, and committed in ``c369016``. The LEFs are those of release 1.1.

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
same written constraints and views. The release build repeats two earlier
layouts byte for byte: its lane DEF is that of the integrated build at
``e8db814`` (``signoff-33``), and its peak DEF that of ``peakfp2-09``.

Constraints in written form
---------------------------

The source constraints (``constraints/dwe_lane.sdc`` and
``constraints/dwe_peak.sdc``) serve both modes and count every port budget
from the mean clock arrival at the partition's registers, through a helper
of the sign-off tool (``at_mean_arrival clk``). That helper only exists
where sign-off is installed. The written form is the same set with the mode
chosen, every variable and budget written out, and the helper's answer
replaced by what it resolves to on the routed layout::

   set_input_delay -clock clk -reference_pin [get_pins {u_select.acc[55]$_DFF_P_/CLK}] \
       -max 530 [get_ports {cell_* rst_n}]

The reference pin is the register clock pin whose arrival lies nearest the
mean at the file's corner, which is the pin that sign-off picks when it
times that corner. An earlier form wrote one file a mode, with the pin
nearest the mean at SS, TT and FF together; on the release 1.0 layouts the
top's best such pin was 4.05 ps off the mean at SS, above the comparison's
3 ps, since the top's register clock arrivals do not scale alike between
corners. ``flow/handoff/extract.tcl`` first extracts
the routed DEF with the kit's rules and via resistances, which gives the
parasitics that sign-off extracts (on the clean rebuild all three levels'
came out equal to sign-off's byte for byte, but for the date line). Then
``flow/handoff/write_sdc.tcl`` reads the source file in the timer with the
file's corner loaded, takes the pin that the helper chose, and writes the
file. It also writes ``set_propagated_clock``, which the helper sets as a
side effect, and ``set_units``, since the source relies on the library's
units. The top's constraints are written the same way in ``make handoff``,
once the partitions' views exist, but are not committed.

``make handoff-compare`` times each level in both modes at SS, TT and
FF, once with the source form and once with the written form, on the same
DEF and sign-off's parasitics, and compares the setup and hold slack of
every endpoint. Both forms are resolved one corner at a time, as sign-off
does. The comparison fails on any endpoint that one form
times and the other does not, and on any slack difference above 3 ps.
Every budget is a multiple of 10 ps, so a budget, latency or mode written
wrong shows. A written lane form with a 540 ps budget on the cell inputs in
place of 530 failed at 11.5 ps.

On the release 1.2 layouts, as on release 1.1's, every level's written
forms, both modes at SS, TT and FF, time every endpoint as the source form
does, to 0.000 ps (``make handoff``). In release 1.0, with one file a mode and one reference
pin for the three corners, the top's differed by up to 4.05 ps (hold,
``func``, SS), the lane's by 1.04 ps and the peak's by 1.51 ps.

``make handoff`` ends with the manifest, which names the sign-off runs of
the build that it collects: for each level, the first run recorded in
``runs/runs.csv`` at the build's commit (``HANDOFF_COMMIT``, the checkout's
by default) whose setup and hold equal the build's report. ``make
handoff-record-runs``, run after ``make signoff``, records a build's runs,
named on from the last ``signoff-N``. Where none matches, the manifest stops
and says what it found. In release 1.1 it named the last recorded runs
instead, which in the fresh clone were release 1.0's, and stopped on their
figures. For release 1.2 it named ``signoff-42`` to ``-44`` unaided, and
``handoff/manifest.txt`` lists the release's 50 files
(``runs/release_1.2.rst``).

Revision B
----------

Revision B is a metal-only change of the release 1.2 top that adds
``ERRORS.wrapped``, which shows a host that a ``COUNT`` field has wrapped
since it last cleared the bit, and ends the output rule's hold at the edge
that takes the pending summary (``eco/revb/plan.rst``). It uses five of the
top's spare groups and reroutes 46 nets below M8. Every cell, the fill, the
grid, the top's pins and outline, and the placement of the partitions stay
as in revision A. The partitions are the same layouts with the same LEF,
Liberty and constraints. A receiving team therefore sees the change in the
top alone:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``ID`` (0x00)
     - 0x44574531
     - 0x44574532
   * - ``ERRORS`` bit 2
     - reads 0
     - ``wrapped``, set when a ``COUNT`` field wraps (``doc/interface.rst``,
       "Revisions")
   * - top's ``clk`` chain 21 (``scan_in[21]`` to ``scan_out[21]``)
     - 287 flops, inverted
     - 288 flops, true

The extra flop on chain 21 is the ``wrapped`` register. It sits just ahead
of ``u_sequencer.next_config[13]`` and feeds that register's scan input from
its ``QN``, so test patterns for revision B must shift chain 21 one cycle longer and expect its
data out without the inversion. The other 24 chains are unchanged.

The hand-off keeps the revisions apart by folder and file name:

.. list-table::
   :header-rows: 1

   * - Files
     - Revision
   * - ``build/handoff/dwe_lane/``, ``build/handoff/dwe_peak/`` and the
       views committed under ``handoff/``
     - both
   * - ``build/handoff/dwe_top/`` (``dwe_top.*``)
     - A
   * - ``build/handoff/dwe_top_revb/`` (``dwe_top_revb.*``)
     - B

Revision B's folder holds the same 14 files as revision A's top, named
``dwe_top_revb.*``. The layout files come from the flow's ``revb`` results
(``make eco-dwe_top``) and the parasitics from the run of
``signoff/dwe_top_revb.toml`` in ``build/signoff/dwe_top_revb``. Inside the
files the design is still named ``dwe_top`` (DEF, netlist and the GDS top
cell), so the two revisions can't share one library without a rename. Both
revisions take their constraints from ``constraints/dwe_top.sdc``, and
``dwe_top_revb.sdc`` is a copy of it. The written forms are resolved on each
revision's own layout and carry that DEF's checksum in their header. The
reference pin can differ between the revisions, since the new flop moves
the mean clock arrival a little.

The hand-off checks revision B's top as it checks revision A's. In
addition, revision B's sign-off run must be the run of ``dwe_top_revb`` and
must list revision B's DEF among its inputs, because it also reads revision
A's DEF as the start of its frozen-layout check. The manifest names revision
B's run on a fourth line, picked from the rows of ``runs/runs.csv`` whose
level is ``dwe_top_revb`` in the same way as for the other levels, and
``make handoff-record-runs`` records it after the three levels.

On this build's layouts, with the parasitics of revision B's sign-off
extraction, ``make handoff-compare`` timed revision B's written forms as the
source form to 0.000 ps in both modes at SS, TT and FF, on 3,243 endpoints
against revision A's 3,241. The reference pin of ``clk`` differed between
the revisions in ``func`` at FF and in ``shift`` at SS. A written form of
revision B with the ``ig_*`` input budget at 410 ps in place of 400 failed
at 10.000 ps. In the release 1.3 build, ``make handoff`` collected both
revisions: ``handoff/manifest.txt`` lists 64 files and names ``signoff-45``
to ``signoff-48``, and the written forms of every level timed as the source
forms to 0.000 ps (``dwe_top_revb`` func SS: 3,243 endpoints, worst setup
72.238 ps, as sign-off's).

1.1 GHz grade
-------------

The grade is a second full-mask build of every level, at a core period of
909 ps, from revision B's sources (``doc/plan.rst``, "1.1 GHz grade"). Its
levels are handed off beside release 1.3's under the names of their
sign-off configurations:

.. list-table::
   :header-rows: 1

   * - Files
     - Level
   * - ``build/handoff/dwe_lane_1100/`` and the views committed as
       ``handoff/dwe_lane_1100*``
     - the grade's lane
   * - ``build/handoff/dwe_peak_1100/`` and ``handoff/dwe_peak_1100*``
     - the grade's peak
   * - ``build/handoff/dwe_top_1100/``
     - the grade's top, with the grade's lane and peak in its GDS

Each folder holds the same kinds of file as the release's level of the same
design: routed database, DEF, GDS, netlist and the SPEF of each corner, and
for a partition its LEF, its Liberty at the three corners and the written
constraints of each mode and corner. The layouts come from the grade's own
build folder (``build/g1100``, ``make GRADE=1100``) and the parasitics from
the grade's sign-off runs in ``build/signoff/LEVEL_1100``. Inside the files
the designs keep their names (``dwe_lane``, ``dwe_peak``, ``dwe_top``), so
a grade's level and the release's can't share one library without a
rename.

The grade's constraints are the release's files, read with ``DWE_GRADE`` set
to 1100, which gives the 909 ps period and the grade's partition budgets
(``doc/budgets.rst``, "1.1 GHz grade"). Read without it they give release
1.3's constraints, so every tool that reads ``dwe_LEVEL.sdc`` for the grade
must set that variable. The written forms have it resolved, and their
header names the grade's DEF. The hand-off compares each written form with
the source form read at the grade, and stops if either gives another clock
period than 909 ps in ``func`` or 10 ns in ``shift``.

Integration sees these differences from revision B:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B (1.0 GHz)
     - Grade (1.1 GHz)
   * - ``clk`` in ``func``
     - 1,000 ps
     - 909 ps
   * - Die
     - 356.4 x 236.6 um
     - 357.264 x 236.592 um
   * - Lane and peak budgets
     - ``doc/budgets.rst``
     - ``doc/budgets.rst``, "1.1 GHz grade"
   * - Register map and ``ID``
     - revision B's
     - the same, from the same RTL
   * - Scan chains
     - 25 at the top and 4 in each partition, chain 21 of the top with 288
       flops
     - the same ports and counts, stitched again by placement, so the
       order and length of each chain differ (the top's five chains of its
       own registers hold 286, 287, 287, 287 and 122 flops)

In the release 1.4 build (``27ec716``), ``make handoff`` collected 114
files, the 64 of release 1.3 and 50 of the grade, and the manifest names
``signoff-49`` to ``signoff-55``. Every written form, the grade's included,
timed as its source form to 0.000 ps in both modes at SS, TT and FF (3 ps
allowed). The grade's top reads 3,243 endpoints in ``func`` at SS with a
worst setup of 73.468 ps, as its sign-off does. The grade's committed views
(``handoff/dwe_lane_1100*``, ``handoff/dwe_peak_1100*``) passed sign-off's
``rebuilt`` check in the grade's runs (10 of 10 items each).

Derivative M256
---------------

The derivative M256 has revision B's function at 1.0 GHz, with each lane's
record banks on one 256x256 macro (``fakeram7_256x256``) each, built in
``build/gm256`` (``make GRADE=m256``) from the sources that ``make
m256-src`` writes. It has a lane and a top of its own and no peak: its top
holds release 1.3's routed peak as it is. ``make handoff`` collects the two
new levels beside the others, and collects release 1.3's and the grade's
levels as before:

.. list-table::
   :header-rows: 1

   * - Files
     - Level
   * - ``build/handoff/dwe_lane_m256/`` and the views committed as
       ``handoff/dwe_lane_m256*``
     - the derivative's lane
   * - ``build/handoff/dwe_top_m256/``
     - the derivative's top, with its lane and release 1.3's peak in its
       GDS
   * - ``build/handoff/dwe_peak/`` and ``handoff/dwe_peak*``
     - release 1.3's peak, for both

The lane's folder holds the 18 files of a lane and the top's the 14 of a
top, as for the 1.1 GHz grade, so the hand-off grows by 32 files. The
layouts come from ``build/gm256/flow`` and the parasitics from the sign-off
runs ``build/signoff/dwe_lane_m256`` and ``dwe_top_m256``. The lane's LEF
and Liberty are those of the flow's views step of the derivative (``make
GRADE=m256 views-dwe_lane``), which writes each corner in a session of its
own with ``DWE_GRADE=m256``. The same step copies them to
``build/gm256/handoff/views`` as ``dwe_lane_m256.lef`` and
``dwe_lane_m256_slow.lib``, ``_typical.lib`` and ``_fast.lib`` and writes the
lane's constraints there, where the ``[[rebuilt]]`` entries of
``signoff/dwe_lane_m256.toml`` find them. The top's written constraints are
resolved in ``make handoff`` with the derivative's lane views and release
1.3's peak views from ``build/flow/views``. Every timer session of the two
levels loads the LEF and Liberty of ``fakeram7_256x256`` besides the
release's macros, and reads the constraints with ``DWE_GRADE=m256``, which
gives the 1,000 ps period and the derivative's lane budgets. The comparison
with the source form allows 3 ps, as for every level.

The manifest names the derivative's runs as it names the grade's, from the
rows of ``runs/runs.csv`` whose level is ``dwe_lane_m256`` or
``dwe_top_m256``. A derivative built at another commit than the release is
named with ``HANDOFF_COMMIT_m256=COMMIT``, for ``make handoff-record-runs``
and ``make handoff`` alike. The flow now sets every date in the GDS headers
of a stream that it writes to zero (``flow/gds_normalize.py``), so a stream
written again is the same bytes and the manifest says ``yes`` for it. Its
checksum without dates is still given, and equals that of the same layout
streamed with dates, as the earlier manifests list it. A stream written
before the change keeps its dates and its ``no`` until it is streamed
again.

Integration sees these differences from revision B:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - Derivative M256
   * - ``clk`` in ``func``
     - 1,000 ps
     - 1,000 ps
   * - Lane record macros
     - four ``fakeram_256x128``
     - two ``fakeram7_256x256``
   * - Peak
     - release 1.3's
     - the same layout and views, and release 1.3's sign-off run of it
   * - Register map and ``ID``
     - revision B's
     - the same, from the same RTL

The kit draws no layout for ``fakeram7_256x256`` either, so the receiving
team streams its own memory in under that cell name, as for the other
SRAMs.

On the derivative's first routed build, the lane's LEF and Liberty came
from the flow's views step, ``make GRADE=m256
handoff-views-dwe_lane_m256`` copied them and wrote the lane's constraints,
and ``make handoff-views-dwe_top_m256`` wrote the top's. Before the
hand-off loaded the 256x256 macro's LEF, the views step had stopped at the
lane's extraction, which could not place the macro. Timed against the
source form on the parasitics of the sign-off runs in
``build/signoff/dwe_lane_m256`` and ``dwe_top_m256``, every written form of
both levels agreed to 0.000 ps in both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Worst setup, ``func`` SS (ps)
     - Worst hold, ``func`` FF (ps)
   * - ``dwe_lane_m256``
     - 5,600
     - 45.018
     - 7.109
   * - ``dwe_top_m256``
     - 3,243
     - 64.638
     - 4.131

The lane's figures are those of its sign-off run. A written lane form with
the ``cell_*`` budget at 540 ps in place of 530 failed at 10.000 ps. A
source whose macro list lacks ``fakeram7_256x256`` stops the written form
with the file's own error, as it stops every other session. The whole
``make handoff`` was not run: the derivative's runs are not yet recorded in
``runs/runs.csv``, so the manifest would stop, and revision B's top had no
sign-off report in ``build/signoff`` at the time.

Wide derivative
---------------

The wide derivative has revision B's function at 1.0 GHz with release 1.3's
21 macros, on a die solved for 2:1. Like the 1.1 GHz grade it hardens every
level again from revision B's sources, in ``build/gwide`` (``make
GRADE=wide``), and reuses nothing of release 1.3. ``make handoff`` collects
its three levels beside the others:

.. list-table::
   :header-rows: 1

   * - Files
     - Level
   * - ``build/handoff/dwe_lane_wide/`` and the views committed as
       ``handoff/dwe_lane_wide*``
     - the wide derivative's lane
   * - ``build/handoff/dwe_peak_wide/`` and ``handoff/dwe_peak_wide*``
     - the wide derivative's peak
   * - ``build/handoff/dwe_top_wide/``
     - the wide derivative's top, with its own lane and peak in its GDS

The two partition folders hold 18 files each and the top's 14, so the
hand-off grows by 50 files to 196. The layouts come from
``build/gwide/flow``, the parasitics from the sign-off runs
``build/signoff/dwe_lane_wide``, ``dwe_peak_wide`` and ``dwe_top_wide``.
The flow's views step of the derivative (``make GRADE=wide views-dwe_lane
views-dwe_peak``) writes the partitions' LEF and Liberty and copies them,
with the written constraints, to ``build/gwide/handoff/views`` under the
level's name, where the ``[[rebuilt]]`` entries of the derivative's
sign-off configurations find them. The top's written constraints are
resolved in ``make handoff`` on the derivative's own partition views. Every
timer session loads the release's macro LEF and Liberty, with no macro of
its own, and reads the constraints with ``DWE_GRADE=wide``, which gives
1,000 ps and release 1.3's partition budgets. The comparison with the
source form allows 3 ps, and each session's clock must be 1,000 ps in
``func`` and 10 ns in ``shift``.

The manifest names the derivative's runs from the rows of ``runs/runs.csv``
whose level is ``dwe_lane_wide``, ``dwe_peak_wide`` or ``dwe_top_wide``,
after those of the derivative M256, and ``HANDOFF_COMMIT_wide=COMMIT`` names
another build commit. The entries of the other nine configurations are
written as before.

Integration sees these differences from revision B:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - Wide derivative
   * - ``clk`` in ``func``
     - 1,000 ps
     - 1,000 ps
   * - Die
     - 356.4 x 236.6 um, 1.51 : 1
     - solved for 2 : 1
   * - Lane and peak
     - release 1.3's
     - hardened again, with the same ports, macros and budgets
   * - Register map and ``ID``
     - revision B's
     - the same, from the same RTL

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
registers sit 228.3 ps behind the pin at SS (mean of 2,490 flops, none
farther than 11.6 ps from it) and 135.0 ps at FF (``make check-clocks``).
The lane's four record banks are clocked ahead of its registers, at 349.2
to 359.3 ps at SS against a mean of 413.3 ps from the die's clock edge.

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

The chains start and end at the north edge. They are stitched once after
placement and again after the clock tree, leaf by leaf, so that most links
join two flops on one clock leaf (2,352 of 2,486) and need no hold buffer;
each ends on its ``scan_out`` bit. Clock
gates take ``scan_en`` as their test enable. ``scan_en`` is held at 0 in
``func`` and 1 in ``shift``. ``make check-scan-dwe_lane`` shifted every
chain through on the routed netlist (753 shift cycles). The spare flops are
on no chain.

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

Every level carries spare cells for a later metal-only change, about 1% of
its placed cells, in groups of seven on a grid (``runs/spares.rst``). A
group holds two ``INVx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AO22x1`` as a
2:1 select (the kit has no mux), an ``SDFHx1`` scan flop and the
``TIELOx1`` that ties every input of the group low, the flop's clock, scan
enable and scan input included. The instances are named
``spare_NN_inv0`` to ``spare_NN_tie``. The gates and the tie cell are
dont_touch. The flop is on no scan chain, gets no clock tree and is
reported as unclocked by timing.

The lane has 147 spare cells in 21 groups: along its south (y 8 um) and
north (y 102 um) edges at x 14, 40, 67, 94 and 120 um, and down the middle
of both logic regions (x 40 and 94 um) every 13.5 um.

Open items
~~~~~~~~~~

None. ``signoff-42`` is SIGNOFF PASS with +52.8 ps of setup at SS and a
hold margin of +6.3 ps at FF, and the top delivers its clock within the
allowance at every lane pin (``check-clocks``, below).

Peak
----

``dwe_peak`` is 33.696 x 232.200 um, a strip along the die's east edge
placed as it is (R0). Its data run along the strip. The four
``fakeram7_256x32`` map macros stand at the south end in two columns that
face each other (x 1.3 to 9.7 and 24.0 to 32.4 um, y 1.1 to 85.6 um), with
the map's registers in the pocket between them, and the logic takes the full
width of the strip above (``doc/floorplan.rst``).

Pins
~~~~

The pins are on M4, on the west edge facing the spine and on the east edge
facing the die's egress ports. They run south to north in the order given,
each group packed at the least pin spacing (positions from the release DEF).

.. list-table::
   :header-rows: 1

   * - Edge
     - y (um)
     - Pins in order
   * - west
     - 92.6 to 113.6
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
     - 143.3 to 156.0
     - ``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_kind[1:0]``,
       ``eg_data[127:0]``

On the die the egress pins lie at y = 145.5 to 158.1 um, level with the
top's own egress ports.

The supply pins are M5 straps as in the lane: 6 for ``VDD`` and 6 for
``VSS``, 0.12 um wide, y = 1.07 to 231.13 um, a pair every 5.4 um.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The peak constraints assume 225 ps at the peak's ``clk`` pin at SS, and the
top must deliver that within 30 ps. The registers sit 192.8 ps behind the
pin at SS (mean of 3,034 flops) and 112.3 ps at FF. The register farthest
from the mean, ``u_map.data_q[87]``, lies 15.4 ps from it at SS. Reset is
as for the lane, with the budget of the ``ctl_*`` ports.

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

The chains start and end at the west edge. They are stitched once after
placement and again after the clock tree, leaf by leaf along the strip, so
that most links join two flops on one clock leaf and need no hold buffer.
``make check-scan-dwe_peak`` shifted every chain through (889 shift
cycles).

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
one port buffer of the top. ``eg_ready`` drives no clock gate enable: the
egress port register is held by its load select.

SRAMs
~~~~~

``fakeram7_256x32`` has a typical view only and carries the same 1.10 and
0.90 derates as the lane's macros.

Spare cells
~~~~~~~~~~~

The peak has 161 spare cells in 23 groups, of the lane's mix. Two groups
stand in the map pocket (y 42 um), and the other 21 along the strip's west
side (x 2 um) and east side (x 23 to 31 um) from y 87 to 229 um. Each group
was moved within its grid cell to where global placement asks least of the
routing, so that none lies in the middle of the list (``peakfp2-07``).

Open items
~~~~~~~~~~

None at sign-off: ``signoff-43`` is SIGNOFF PASS with +77.6 ps of setup at
SS and +6.0 ps of hold at FF. The routing margin is thin. The release
layout's global route ends with no overflow at 8 and 4 threads, but its
tightest area, at (3.4, 135.7) um, asks for 110% of what detailed routing
fills, and 3.1% of the die is above 100%.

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

Two register stages of the top stand between the partitions: the west station
(``u_station_west``), one register set for each lane's cell port, and the east
station (``u_station_east``) between the lane outputs and the peak input.
Placement spreads both along the spine, each register set near the partition
pins that it joins: the west station's 120 flops lie between x = 71.1 and
224.2 um, the east station's 220 between x = 122.9 and 312.4 um (release DEF).
From the west port to the east port a final-pass beat takes 15 cycles against
the 17 allowed (``doc/plan.rst``, "Pipeline and latency"), so two more
stations could be added in the usual case, but none at the start of a
one-symbol tile queued while no tile ran, which already takes 17 cycles (18
behind a beat held while no tile ran). The top's bench measured the 15 cycles
in ``signoff-44`` (``bench_latency_cycles``).

Clock tree
~~~~~~~~~~

``clk`` enters at the north edge (x = 171.9 um, M5). A ``BUFx16f`` root at
the die centre (178.2, 118.3 um) feeds one branch to each partition pin and
the tree of the top's own registers. The tree hook pads each partition
branch on placement estimates, and a stage on the routed top
(``flow/dwe_top/latency_eco.tcl``) then adds, removes or sizes delay
buffers on extracted routes, aiming for 1 ps, until no size comes closer
(``runs/top_clock_latency.rst``). In the release 1.2 build it stopped after
three rounds, with the lane pins at 185.1 to 194.2 ps and the peak's at
232.8 ps on the flow's extraction and the top's registers 2.7 ps after
their target. A stage after it repairs hold on extracted wires at both
corners (``flow/dwe_top/routed_hold.tcl``). ``make check-clocks`` on the
release layouts, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed at SS (ps)
     - SS (ps)
     - FF (ps)
   * - ``u_lane0/clk``
     - 185
     - 193.3
     - 110.7
   * - ``u_lane1/clk``
     - 185
     - 187.4
     - 105.7
   * - ``u_lane2/clk``
     - 185
     - 195.4
     - 111.9
   * - ``u_lane3/clk``
     - 185
     - 186.5
     - 106.0
   * - ``u_peak/clk``
     - 225
     - 235.6
     - 139.3

Every pin is within the 30 ps allowance at SS, and the lanes spread over
8.9 ps (4.8 ps in release 1.1). The pins are judged at SS alone, since the
constraints carry one latency for all corners and the tree takes about 0.57
of its SS delay at FF
(``signoff/pending``). The top's own ``clk`` registers sit at a mean of
394.4 ps at SS (1,146 flops, none farther than 17.2 ps from it), against
the 413.3 ps of the lane registers (185 + 228.3) and 417.8 ps of the peak's
(225 + 192.8). ``clk_reg`` enters beside ``clk`` and has a tree of its own
for the register port's 122 flops (mean 145.3 ps at SS).

Scan
~~~~

The top stitches its own flops into four chains of 286 and 287 on ``clk``
(``scan_in[23:20]``) and one of 122 on ``clk_reg`` (``scan_in[24]``), at
the south edge. The other 20 ``scan_in`` bits run through the partitions'
chains, four a partition. ``make check-scan-dwe_top`` shifted all 25 chains
(14,262 scan flops) through the top's and the partitions' netlists at once.

Spare cells
~~~~~~~~~~~

The top has 98 spare cells in 14 groups, of the partitions' mix: a column
in the west strip at x 21 um (y 15 to 170 um, under the aiding table) and a
row in the channel between the lane rows (y 118 um, x 21 to 295 um).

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
in the top's grid. The partitions read 0.38% (lane, ``signoff-42``) and
0.37% (peak, ``signoff-43``). Sign-off draws each partition's current from
one row of its M5 pins, and on that loading the top reads 4.80% (33.6 mV)
on ``VDD`` and 6.84% (47.9 mV) on ``VSS`` at ``u_peak`` (``signoff-44``),
both listed as ``tool:`` rows in ``signoff/pending``.

The project's own check, ``make check-partition-ir``, spreads each
partition's current over all its pins, as the partition draws it. On the
release layouts it repeats sign-off's one-row figures (4.80% and 6.83%) and
reads, spread:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, worst partition (limit 2%)
     - Top, whole die
     - Top plus the partition's own drop (limit 3%)
   * - ``VDD``
     - 1.20% (``u_peak``)
     - 1.20%
     - 1.51% (``u_peak``)
   * - ``VSS``
     - 1.17% (``u_peak``)
     - 1.64%
     - 1.54% (``u_peak``)

The lanes read 0.94 to 1.09% on ``VDD`` and 0.87 to 1.13% on ``VSS``, and
1.26 to 1.52% with their own 0.36 to 0.38% added.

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

``signoff-44`` is SIGNOFF OPEN on the two ``tool:`` IR rows above alone,
with +72.3 ps of setup at SS and +5.2 ps of hold at FF, and ``levels``
passes. The top is therefore not signed off. Its run with ``--release``
(``release-09``) is SIGNOFF FAIL on the same two IR rows, where the
partitions' release runs (``release-07``, ``release-08``) pass. Flat timing
of the release layouts passes in both modes at SS and FF, at every
partition port group and at the top's own ports (``doc/budgets.rst``). ``signoff/pending`` also keeps the FF clock pin
latencies as not met (see the clock tree above).
