Revisions and variants
======================

Namangan-DWE is built as five chips from one RTL. Revision A is the release
1.2 layout. Revision B is a metal-only change of revision A's routed top,
made with the top's spare cells: ``ID`` reads 0x44574532, and ``ERRORS``
bit 2 (``wrapped``) is set when either ``COUNT`` field wraps ("Namangan-DWE
interface", section "Revisions"). Together they are release 1.3. The other
three chips are full-mask builds of revision B's function, each a flow
variant with a build folder of its own (``make GRADE=NAME TARGET``).

.. list-table::
   :header-rows: 1

   * - Build
     - Configurations
     - Clock
     - What is new
     - Build folder
   * - revision A
     - ``dwe_lane``, ``dwe_peak``, ``dwe_top``
     - 1.0 GHz
     - release 1.2's layout, rebuilt byte for byte
     - ``build``
   * - revision B
     - ``dwe_top_revb``, with revision A's partitions
     - 1.0 GHz
     - metal-only change of the top
     - ``build``
   * - 1.1 GHz grade
     - ``dwe_lane_1100``, ``dwe_peak_1100``, ``dwe_top_1100``
     - 1.1 GHz (909 ps)
     - every level hardened again
     - ``build/g1100``
   * - derivative M256
     - ``dwe_lane_m256``, ``dwe_top_m256``, with release 1.3's peak
     - 1.0 GHz
     - each record bank on one ``fakeram7_256x256``, 13 macros
     - ``build/gm256``
   * - wide derivative
     - ``dwe_lane_wide``, ``dwe_peak_wide``, ``dwe_top_wide``
     - 1.0 GHz
     - a die about twice as wide as tall, every level hardened again
     - ``build/gwide``

The RTL was frozen at commit ``d030192`` and changed twice since, at
``61e5b98`` and ``d626507`` ("Namangan-DWE plan", section "RTL freeze").
Revision A's RTL and testbench are the frozen ones with those two changes. Revision B's are those
with the patches of ``eco/revb`` applied, and the grade and the wide
derivative take revision B's sources as they are. The derivative M256 adds
the patch of ``eco/m256`` to the lane's record banks. Each variant's plan is
in its own section of the plan, and its hand-off in the hand-off notes.

Where the figures come from
---------------------------

Every figure below comes from the release 1.8 build, a fresh clone of commit
``1b92044`` built and signed off with ``make signoff
SIGNOFF_FLAGS=--record``, unless a row names another run. The clone moved to
``4320598`` and then to ``a113e84`` during the build. The first puts the IR
rows of revisions A and B back in ``signoff/pending``, and the second puts
the derivative M256 lane's committed constraint forms back to the form that
its flow writes. Neither changes a layout input. Revision B's sign-off ran
at ``4320598``, where revision A's top was signed off again, and the
derivative M256's lane and top were signed off again at ``a113e84``. The
four tops of revision B's function are new in it. Revision B's top is a new
metal-only change of revision A's routed top, and the tops of the grade, the
derivative M256 and the wide derivative were laid out again from the changed
sources (section "Revision B"). Revision A's top and every lane and peak
sign off with the same figures as in release 1.7. The sign-off runs are
these:

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - ``--release``
   * - revision A
     - ``signoff-89`` to ``-91``
     - ``release-54`` to ``-56``
   * - revision B
     - ``signoff-92``
     - ``release-57``
   * - 1.1 GHz grade
     - ``signoff-93`` to ``-95``
     - ``release-58`` to ``-60``
   * - derivative M256
     - ``signoff-96``, ``-97``
     - ``release-61``, ``-62``
   * - wide derivative
     - ``signoff-98`` to ``-100``
     - ``release-63`` to ``-65``

The project's checks ran in the same build on the same layouts (``make
checks``, ``make checks-revb`` and ``make checks GRADE=1100``, ``m256`` and
``wide``), and ``make hold-classes`` (also with ``GRADE``) and ``make
cell-breakdown`` ran after them ("Release 1.8 build"). Later commits add run records,
documents and the hand-off manifest, none of which ``make signoff`` reads
or runs.

Timing through the SRAMs rests on their typical-only views, derated by 10%,
so every slack is an estimate.

Sign-off and timing
-------------------

Every configuration is timed at SS in ``func`` with 30 ps of setup
uncertainty and 5% OCV, at 1.0 GHz or, for the grade, 1.1 GHz. Hold is
timed at FF with 8 ps of uncertainty. Revision B's top must keep at least
+30 ps of setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - 1.1 GHz grade
     - Derivative M256
     - Wide derivative
   * - Lane sign-off
     - PASS
     - revision A's lane
     - PASS
     - PASS
     - PASS
   * - Peak sign-off
     - PASS
     - revision A's peak
     - PASS
     - release 1.3's peak, as signed off
     - PASS
   * - Top sign-off
     - OPEN on ``ir`` alone
     - OPEN on ``ir`` alone
     - OPEN on ``ir`` alone
     - OPEN on ``ir`` alone
     - OPEN on ``ir`` alone
   * - Lane setup at SS
     - +52.8 ps
     - revision A's lane
     - +68.2 ps at 909 ps
     - +45.0 ps
     - +27.9 ps
   * - Peak setup at SS
     - +77.6 ps
     - revision A's peak
     - +42.1 ps at 909 ps
     - release 1.3's peak
     - +43.0 ps
   * - Top setup at SS
     - +72.3 ps
     - +32.8 ps
     - +90.1 ps at 909 ps
     - +66.0 ps
     - +33.0 ps
   * - Lane hold at FF
     - +6.3 ps
     - revision A's lane
     - +6.0 ps
     - +7.1 ps
     - +7.1 ps
   * - Peak hold at FF
     - +6.0 ps
     - revision A's peak
     - +4.5 ps
     - release 1.3's peak
     - +5.6 ps
   * - Top hold at FF
     - +5.2 ps
     - +5.4 ps
     - +4.5 ps
     - +4.3 ps
     - +5.5 ps
   * - Register clock and scan shift at 100 MHz, worst setup
     - +287 ps
     - +286.9 ps
     - +176 ps
     - +247.8 ps
     - +400.2 ps

Every top's ``levels`` check passes on its partitions' runs. The
``--release`` runs give the same verdicts, except that each top's OPEN
becomes FAIL, since a release allows no open item.

Flat timing
-----------

``make flat-timing`` times the whole chip flat across both levels, in both
modes at SS and FF. It must pass at every lane instance with one constraint
set a level, rebudgeted at most once. It passes in every build. The table
gives the worst setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - 1.1 GHz grade
     - Derivative M256
     - Wide derivative
   * - Constraint sets
     - release 1.3's, rebudgeted once
     - revision A's
     - the grade's first sets
     - release 1.3's lane set
     - release 1.3's lane and peak sets
   * - Whole design
     - +52.8 ps, +5.2 ps
     - +22.4 ps, +5.4 ps
     - +43.9 ps, +4.5 ps
     - +45.0 ps, +4.3 ps
     - +27.9 ps, +5.5 ps
   * - Lane ports, worst group
     - +352.5 ps, +18.3 ps
     - +352.5 ps, +18.3 ps
     - +257.2 ps, +21.3 ps
     - +329.1 ps, +15.0 ps
     - +380.3 ps, +9.9 ps
   * - Peak ports, worst group
     - +52.8 ps, +13.0 ps
     - +22.4 ps, +13.0 ps
     - +77.2 ps, +16.3 ps
     - release 1.3's peak
     - +55.8 ps, +12.4 ps

None of the variants was rebudgeted. Revision B's least flat slack lies at
the peak's ``eg_*`` group, +22.4 ps at SS against revision A's +52.8 ps.
Revision A's rebudget and every port group of every instance are in
"Partition budgets". Revision B's figures come from ``make checks-revb``.

Partition clock pins
--------------------

The partition constraints assume one clock latency at their pin: 185 ps at
a lane (240 ps in the derivative M256, whose lane tree is shorter) and
225 ps at the peak. ``make check-clocks`` holds the top's tree within 30 ps
of it. The tree meets it at SS and is 75 to 90 ps faster at FF, which one
latency figure can't follow, so the FF row stays open as
``check-clocks:FF`` in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Revisions A and B
     - 1.1 GHz grade
     - Derivative M256
     - Wide derivative
   * - Lanes at SS
     - 186.5 to 195.4 ps
     - 182.1 to 190.5 ps
     - 242.1 to 245.6 ps
     - 184.8 to 191.8 ps
   * - Peak at SS
     - 235.6 ps
     - 228.5 ps
     - 225.4 ps
     - 227.0 ps
   * - Lanes at FF
     - 105.7 to 111.9 ps (112.0 ps at revision B's ``u_lane2``)
     - 103.6 to 110.6 ps
     - 138.7 to 141.8 ps
     - 108.1 to 115.1 ps
   * - Peak at FF
     - 139.3 ps
     - 134.7 ps
     - 133.3 ps
     - 140.0 ps

Power and IR drop
-----------------

Power is read at TT with the workload's activity. The static IR limit is 3%
a rail, 1% inside each partition and 2% in the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - 1.1 GHz grade
     - Derivative M256
     - Wide derivative
   * - Chip power at TT
     - 150.28 mW
     - 150.28 mW
     - 161.1 mW
     - 124.95 mW as sign-off counts it
     - 147.13 mW
   * - Lane power
     - 31.14 mW
     - revision A's lane
     - 33.37 mW
     - 24.73 mW
     - 30.28 mW
   * - Peak power
     - 18.81 mW
     - revision A's peak
     - 20.05 mW
     - release 1.3's peak
     - 18.74 mW
   * - Lane's own IR drop, worst rail
     - 0.38%
     - revision A's lane
     - 0.40% (``signoff-53``)
     - 0.28%
     - 0.32%
   * - Peak's own IR drop, worst rail
     - 0.37%
     - revision A's peak
     - 0.41% (``signoff-54``)
     - release 1.3's peak
     - 0.31%
   * - Top drop as sign-off reads it, VDD
     - 4.80%
     - 4.80%
     - 5.12%
     - 4.78%
     - 5.59%
   * - Top drop as sign-off reads it, VSS
     - 6.84%
     - 6.84%
     - 7.24%
     - 6.76%
     - 6.39%
   * - Top drop spread over the pins, worst rail
     - 1.64%
     - 1.64%
     - 1.83%
     - 1.38%
     - 1.61%
   * - The same with a partition's own drop
     - 1.54%
     - 1.54%
     - 1.63%
     - 1.46%
     - 1.76%

Each build has its own power target:

.. list-table::
   :header-rows: 1

   * - Build
     - Required
     - Measured
   * - revisions A and B
     - below release 1.1's 156.51 mW
     - 150.28 mW
   * - 1.1 GHz grade
     - energy a cycle at most 5% above release 1.3's 150.28 pJ
     - 146.5 pJ, 2.5% below
   * - derivative M256
     - at most release 1.3's 150.28 mW, read both ways
     - 124.95 mW, and 147.1 mW with the replaced macros' share
   * - wide derivative
     - at most 154.8 mW, 3% above release 1.3
     - 147.13 mW, 2.1% below release 1.3

Sign-off reads the top's drop at ``u_peak`` (sign-off 1.6d on revisions A
and B) and stays OPEN on it, because it draws each partition's whole current at one place of
the partition's M5 pins. ``make check-partition-ir`` spreads the same
current over all of the pins. It stands in for sign-off but does not sign
off, so the two rows of each top stay open in ``signoff/pending`` with a
``tool:`` reason.

Outline, cells and layers
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Revision A
     - Revision B
     - 1.1 GHz grade
     - Derivative M256
     - Wide derivative
   * - Die
     - at most 85,000 um2
     - 356.4 x 236.6 um
     - unchanged
     - 357.3 x 236.6 um
     - 355.5 x 236.6 um
     - 411.7 x 204.7 um
   * - Die area
     - at most 85,000 um2
     - 84,321 um2
     - 84,321 um2
     - 84,526 um2
     - 84,117 um2
     - 84,258 um2
   * - Aspect
     - about 1.5 : 1 (wide derivative 1.9 to 2.1 : 1)
     - 1.51 : 1
     - unchanged
     - 1.51 : 1
     - 1.50 : 1
     - 2.01 : 1
   * - Partition start utilization
     - 52%
     - lane 51.9%, peak 51.7%
     - unchanged
     - lane 51.9%, peak 51.8%
     - lane 51.8%
     - lane 51.9%, peak 51.4%
   * - Widest plain top channel
     - at most 12 um
     - 11.95 um (spine)
     - unchanged
     - 11.95 um (spine)
     - 11.95 um (spine)
     - 8.1 um (bus strip)
   * - SLVT over the chip
     - at most 28% of cells
     - 7.4%
     - unchanged
     - 8.5%
     - 8.7%
     - 7.4%
   * - SLVT in lane, peak, top
     - at most 28% each
     - 10.3%, 0.3%, 2.1%
     - unchanged
     - 10.1%, 4.9%, 4.6%
     - 12.4%, 0.3%, 2.8%
     - 10.5%, 0.2%, 1.0%
   * - Hold buffers over the chip
     - at most 9,000
     - 3,351
     - none added
     - 2,946
     - 1,320
     - 1,478
   * - Hold buffers in lane, peak, top
     -
     - 525, 332, 919
     - none added
     - 464, 275, 815
     - 63, 332, 736
     - 77, 301, 869
   * - Placed cells over the chip
     - about 116,000
     - 76,031
     - unchanged
     - 75,587
     - 72,218
     - 73,270
   * - Placed cells in lane, peak, top
     -
     - 13,232, 15,457, 7,646
     - unchanged
     - 13,159, 15,221, 7,730
     - 12,244, 15,457, 7,785
     - 12,701, 15,122, 7,344
   * - SRAMs
     - 21
     - 21
     - 21
     - 21
     - 13
     - 21
   * - Spare cells in lane, peak, top
     - about 1% of each level
     - 147, 161, 98
     - top: 19 used, 65 left
     - 147, 161, 98
     - 147, release 1.3's, 98
     - 147, 161, 98
   * - Routing layers
     - partitions M1 to M5, top M1 to M7, power M8 and M9
     - as required
     - as required
     - as required
     - as required
     - as required
   * - Peak global route
     - no overflow at 8 threads and one other count
     - none at 8 and 4
     - revision A's partitions
     - none at 8 and 4
     - lane: none at 8 and 4
     - lane and peak: none at 8 and 4

The chip counts the lane four times and the top once. Revision A's 76,031
cells hold 847 spares. Every level of every build routes with no router
violation and is DRC and LVS clean, and the derivative M256's lane has no
router violation at any macro edge. Revision A's routing margin was shown in
the release 1.2 build ("Release 1.2 build"). The grade's other count ran on
its working build, which has the same DEF, and the derivatives' on their
working builds, whose routed databases are the same ("Derivative M256:
first build and closure", "Wide derivative: first build and closure").
Hold buffers come from ``make hold-classes`` (``GRADE=1100``, ``GRADE=wide``
and, for its lane and top, ``GRADE=m256`` for the variants), the cells from
``make cell-breakdown`` on revision A and from sign-off's placed cells, as
``make check-vt`` counts them, on the variants.

The lane is built with ``STATES`` = 8, the largest legal value, and still
synthesizes to 11,568 cells (11,681 at 909 ps, 11,524 in the derivative
M256) against a planned 21,000. The chip is therefore smaller than the
plan's estimate ("Namangan-DWE plan", section "Sizing"). The release 1.2
build record splits every level's cells by origin. The design is neither
padded nor cut to reach a size.

Function, scan and hand-off
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Revision A
     - Revision B
     - 1.1 GHz grade
     - Derivative M256
     - Wide derivative
   * - Throughput
     - 4 updates a cycle
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000
   * - Latency, west port to east port
     - at most 17 cycles
     - 15
     - 15
     - 15
     - 15
     - 15
   * - Equivalence and function
     - ``equiv``, ``rtl`` and the bench pass
     - pass
     - pass
     - pass at every level
     - pass at every level
     - pass at every level
   * - Scan
     - 4 chains a partition, 25 at the top
     - every chain shifts
     - every chain shifts
     - every chain shifts
     - every chain shifts
     - every chain shifts
   * - Written constraints against the source form
     - within 3 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
   * - Files in the hand-off manifest
     -
     -
     -
     - 114, with release 1.3's
     - 146 (32 added)
     - 196 (50 added)

Throughput and latency are sign-off's bench figures (``update_rate`` and
``latency_cycles``) on the workload. The written constraints are compared
at every level, mode and corner by ``make handoff``, and revision B has
written files of its own. Scan is checked by ``make check-scan`` in each
build's checks. Revision B's chain 21 has 288 flops with the new one
(``make checks-revb``), and the wide derivative's top has its scan ports on
the north edge.

For revision B, ``equiv`` and ``rtl`` pass against its own RTL, sign-off's
bench passes with the short ``revb`` run, and ``make eco-wrap-test`` counts
both ``COUNT`` fields through their wrap ("Revision B testbench"). The grade
and the wide derivative take revision B's RTL and benches, with no unit
changed, and ``equiv``, ``rtl``, the bench, coverage and mutants pass at
every level. The derivative M256 takes revision B's RTL with the
record-bank patch, and ``equiv``, ``rtl``, both benches, coverage and
mutants pass. Its lane elaborates only at 8 states (``make m256-states``).

Revision B
----------

Revision B's ``frozen`` check passes all 11 items: no cell is added,
removed, resized or moved, 46 nets are rerouted on M1 to M7, and the clock
tree's one new sink is allowed. M8 and M9, the ports, pins and outline are
kept. Of the top's spare cells, 19 are used and 65 are left for a later
change ("Spare cells and the cell breakdown"). ``make eco-dwe_top`` writes
the patched sources, synthesizes them and makes the metal-only change of
the routed revision A top ("Revision B: plan of the metal-only change").
Revision B's power, IR drop, outline and cells are revision A's, from the
same layout but for the metal-only change. Its setup differs, because
``eg_ready`` now also drives the summary's take in ``spare_11``. The path
from that port through its input buffer into the peak keeps +32.8 ps at SS,
against +72.3 ps on revision A ("Output rule: the hold ends at the summary's
take"). The grade, the derivatives and revision A are full-mask builds, not
changes of revision B's layout.

1.1 GHz grade
-------------

The grade's chip draws 161.1 mW at 1.1 GHz, which is 146.5 pJ a cycle,
2.5% below release 1.3's 150.28 pJ. Its top's spare cells stand in groups
for a later metal change, as in release 1.3.

The grade's lane keeps the SLVT cells of its adder cone through the repair
after the clock tree, since that repair may only size cells up there ("1.1
GHz grade: first build and closure"). Release 1.3's lane stays as built,
where the same cone lost them ("Lane setup between releases 1.1 and 1.2").
``make cone-vt`` counts the SLVT cells of the lane's adder cone at each
saved stage.

The routed top of the grade is shown in the plan, section "1.1 GHz grade".

Derivative M256
---------------

The derivative's lane is smaller than release 1.3's: 135.2 x 110.2 um
(14,895 um2 against 14,943 um2), 12,244 placed cells against 13,232, and
1,929 um2 of cells against 2,007 um2, with two macros of 33.25 x 84 um in
place of four of 16.72 x 84 um.

Its sign-off power counts each macro as the specification's estimate plus
its Liberty power. The 256x256's Liberty carries the energy of one 256x128,
so the derivative reads 25 mW below release 1.3 for that reason alone. With
that share added back it still comes in under release 1.3, at 147.1 mW
against 150.28 mW (the share is derived in "Release 1.5 build"). ``make
record-paths`` times the lane's record read and write paths at SS and FF,
and ``make GRADE=m256 settings-diff`` lists the variant's flow settings
against release 1.3's.
The routed top is shown in the plan, section "Derivative M256".

Wide derivative
---------------

The wide derivative stands its four lanes in one row. At 2 : 1, release
1.3's two rows of two gave lanes 95 um tall, whose 84 um macros left too
little room for the wires between the record halves (3,399 tracks of
global-route overflow at placement). Each lane of the row is 78.2 x
192.2 um with its record halves one above the other, and the buses run in
an 8.1 um strip along the lanes' north edges ("Namangan-DWE plan", section
"Wide derivative"). Its top's clock has repeaters on its long branches and
aims the top's registers at the partitions' latest clock tree paths. Both
settings belong to this variant alone ("Wide derivative: first build and
closure"). The routed top is shown in the plan, section "Wide derivative".
