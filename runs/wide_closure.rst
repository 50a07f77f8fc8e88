Wide derivative: first build and closure
========================================

The wide derivative was built in the working tree with ``make GRADE=wide``
from revision B's sources, every layout step on 8 threads, and the runs are
``wide-01`` to ``wide-21`` in ``runs/runs.csv``. Runs ``wide-01`` to
``wide-12`` ran on ``f2c3f77`` with the variant's files not yet committed;
their final form is in ``452dd33`` (floorplan script, pins, clock root) and
``860437a`` (configurations and bumps). The first sign-offs (``wide-13`` to
``wide-15``) and flat run (``wide-16``) ran on ``27ddfc7``, the top's two
clock fixes below are ``9265d19`` (``wide-17``), and the sign-off runs with
``--record`` (``wide-18`` to ``wide-20``) and their flat run (``wide-21``)
ran on ``1269904``, the commit that release 1.6 is built from
(``runs/release_1.6.rst``).

Synthesis
---------

Synthesis of revision B's sources at 1,000 ps gave the lane 11,568 cells
(2,490 registers), the peak 13,195 and the top's own logic 4,226, as for
release 1.3's levels. The floorplan script read 11,564 cells and 7,460 um2
for the lane and 13,191 cells and 3,699 um2 for the peak.

Two rows of lanes
-----------------

The first floorplan kept release 1.3's order, solved for 2 : 1: lanes of
157.248 x 95.04 um on a die of 404.352 x 206.352 um. The peak placed well
(+28.3 ps, 7 tracks of overflow, none after its global route at 8 threads),
but the lane did not:

.. code-block:: text

   [INFO GRT-9038] Overflow: 3399 tracks on 2114 gcell edges, 249 edges short of tracks.

The congestion report put every overflowing gcell in the strips north and
south of the lane's two middle macros, which stand back to back over 34 um
(x = 61.6 to 95.6 um). 154 nets cross that wall, mostly the record register
and the compare-select between the two record halves, and in a 95 um lane
only 6.4 um north and 4.6 um south of the macros carry them on M2 and M4.
The picture showed the cells pulled against the wall from both sides.

Cells were then kept out of the strips over the wall by placement
blockages, cut around the tap column at x = 76.14 um (the first try stopped
in detailed placement, DPL-0033, with 14 taps under the blockage). The
overflow rose to 4,206 tracks: the crossing wires alone exceed the strips,
and a taller lane brings the die under 1.9 : 1. The release's order was
dropped at this point (``doc/plan.rst``, "Wide derivative").

One row of lanes
----------------

With ``--arrangement row`` the script put the four lanes in one row under an
8.1 um bus strip, each lane 78.192 x 192.24 um with its record halves one
above the other, on a die of 411.696 x 204.66 um (84,258 um2, 2.01 : 1).

.. list-table::
   :header-rows: 1

   * - Placed at SS
     - Two rows, first
     - Two rows, strips kept free
     - One row
   * - Lane setup (ps)
     - +44.6
     - +41.0
     - +70.7
   * - Lane overflow (tracks)
     - 3,399
     - 4,206
     - 6
   * - Lane cells, cell area (um2)
     - 12,482, 1,928.1
     - 12,525, 1,932.4
     - 12,585, 1,926.4
   * - Peak setup (ps), overflow (tracks)
     - +28.3, 7
     -
     - +69.7, 2

The lane's and the peak's global routes then had no overflow at 8 threads
(``wide-07``, ``wide-08``). The lane's tightest gcells filled 87% of what detailed
routing can, at (47.9, 96.9) um between the two halves, and the peak's 108%
at (20.5, 130.0) um, 0.7% of its area over 100% (release 1.3's peak: 110%,
3.1%). From copies of the same placements on 4 threads (``wide-09``,
``wide-10``) both
routed databases came out with the same SHA-256. Detailed routing left no
violation on either level, and the flow read +16.9 ps (lane) and +34.0 ps
(peak) on the routed layouts.

Top placement
-------------

The first top placement on the routed partitions' views read -294.1 ps:

.. code-block:: text

   scan_out[19] (output)                 570.0  864.1 -294.1 (VIOLATED)
   u_peak/scan_in[2] (dwe_peak)          889.0 1092.0 -203.0 (VIOLATED)

Every failing end was a scan port. The top's scan ports stood on the south
edge as in release 1.3, but with one row of lanes the south edge has no top
rows east of the west strip, so the chains from the partitions' north pins
ran up to the bus strip, along it and down the west strip, with buffers only
where rows exist. The wide top's pin script puts the scan ports on the north
edge over the lanes and the peak, which the floorplan check now expects for
the one-row arrangement. The next placement read +177.4 ps at SS
(``u_sequencer.run_config[24]``), with 1 track of overflow.

Clock of the routed top
-----------------------

The first routed top signed off its own timing at +14.7 ps, but flat timing
(``make checks GRADE=wide``) failed on the egress:

.. code-block:: text

   FAIL  func SS u_peak eg_*: setup -36.9 ps

The path is ``eg_ready`` into the peak's egress read pointer. Its top side
had grown from 94.6 ps in release 1.3 to 160.1 ps, through three hold buffers
that the top's routed hold repair had put on the net. After the latency
stage the repair had found -53.5 ps of hold there and inserted 72 hold
buffers over the top. The review of the plan (row W1) found the cause: the
latency stage aims the top's registers at the middle of each partition
view's earliest and latest clock tree paths, and the tall lane clocks its
record macros 102 to 128 ps ahead of its registers, which pulls its earliest
path to 74.8 ps. The stage's target came out at 341 ps while the
partitions' registers sat at 391.5 to 400.1 ps.

Two changes went in for the wide derivative alone. The latency stage aims at
the views' latest clock tree path (``LATENCY_VIEW_INSERTION=latest``), as the
first build of the tree already does. Long branches also get a repeater
every 60 um along the bus strip (``CLOCK_BRANCH_STEP``): the peak's branch
was a single wire of about 220 um, whose delay does not shrink at FF as the
cells' does, so the peak's pin came 20 ps later at FF relative to the lanes
than in release 1.3.

.. list-table::
   :header-rows: 1

   * - Routed top
     - First (``wide-15``)
     - Repeaters alone (a trial, not kept)
     - Repeaters and latest path (``wide-17``)
   * - Top registers after the latency stage (ps)
     - 341.8
     - 341.8
     - 410.0
   * - Worst hold before the routed repair (ps)
     - -53.5
     - -30.4
     - +2.0
   * - Hold buffers added by the routed repair
     - 72
     - 55
     - 51
   * - Top's own setup after it (ps)
     - +7.0
     - +35.5
     - +22.1
   * - Flat ``eg_*`` setup at SS (ps)
     - -36.9
     -
     - +45.0

Flat timing on ``wide-17`` (the top's routed layout, the partitions'
sign-off runs) passed in both modes at SS and FF: the whole design at
+27.9 ps setup and +6.2 ps hold, the lane ports at least +299.5 ps setup and
+11.2 ps hold (``doc/budgets.rst``, "Wide derivative"). The lane and peak
budget sets therefore stand without a rebudget.

Sign-off in the working build
-----------------------------

The first sign-offs (``wide-13`` to ``wide-15``) passed every check but ``rebuilt`` and
``record`` at the partitions (the hand-off views and rows were not yet
committed) and ``ir``, ``levels`` and ``record`` at the top. They read:
lane +27.9 ps setup at SS, +7.1 ps hold at FF, 30.28 mW; peak +43.0 ps,
+5.6 ps, 18.74 mW; top +14.7 ps, +3.4 ps, 147.08 mW, no DRC fault, IR drop
5.59% (VDD) and 6.39% (VSS) at ``u_peak``.

Settings against release 1.3
----------------------------

``make GRADE=wide settings-diff`` compares the flow's own variable dump of
each level with release 1.3's, build folders taken out. The macro placement
scripts have the same names and new content.

.. code-block:: text

   dwe_lane:
   CORE_AREA: 134.352 109.08 -> 76.896 191.16
   DIE_AREA: 135.648 110.16 -> 78.192 192.24
   PRE_IO_PLACEMENT_TCL: flow/dwe_lane/pins.tcl -> flow/dwe_lane/pins_wide.tcl
   dwe_peak:
   CORE_AREA: 32.4 231.12 -> 37.584 199.26
   DIE_AREA: 33.696 232.2 -> 38.88 200.34
   dwe_top:
   CLOCK_BRANCH_STEP: only in the variant: 60
   CLOCK_ROOT: only in the variant: 205.848 198.45
   CORE_AREA: 354.24 234.432 -> 409.536 202.5
   DIE_AREA: 356.4 236.592 -> 411.696 204.66
   LATENCY_VIEW_INSERTION: only in the variant: latest
   PRE_IO_PLACEMENT_TCL: flow/dwe_top/pins.tcl -> flow/dwe_top/pins_wide.tcl
   SCAN_PORT_EDGE: south -> north

The uncertainty, derates, hold margins, the input hold margin, the tree's
skew bound and the repair settings are release 1.3's at every level.

The sign-offs with ``--record`` on ``1269904`` (``wide-18`` to ``wide-20``)
ended SIGNOFF PASS for the lane and the peak, and SIGNOFF OPEN for the top on
its two ``tool:`` IR rows alone (``levels``, ``drc`` and ``lvs`` passed). The
top read +20.0 ps of setup at SS, +4.3 ps of hold at FF and 147.11 mW at
TT. Their flat run (``wide-21``, ``make checks GRADE=wide``) passed in both
modes at SS and FF (+27.9 ps and +4.3 ps over the whole design in ``func``),
and every other project check passed: every scan chain shifts (25 at the
top, 14,263 flops), the outline is 2.012 : 1 with the widest plain channel
the 8.1 um bus strip, 7.6% of the chip's cells are SLVT, the partition clock
pins meet their latencies at SS, and ``check-partition-ir`` reads at most
1.61% and 1.77%.
