Release 1.2
===========

Release 1.2 of Namangan-DWE is commit ``c369016``. It was built in a fresh
clone with ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's
pinned count, which signed off the three levels as ``signoff-42`` to
``signoff-44`` and ran the project's checks on the same layouts. Then
``signoff run signoff/LEVEL.toml --release`` ran for each level as
``release-07`` to ``release-09``, and ``make handoff`` collected the
hand-off. Figures and excerpts are in ``runs/release_1.2.rst`` and
``runs/excerpts``. Commits after ``c369016`` change documents, run
records, the pending list and a trial target (``make
hold-rerepair-LEVEL``) that ``make signoff`` does not run, and move one
option of the hold repair from the flow's script into ``tools/``
(``HOLD_REPAIR_ARGS``). A fresh clone of ``9a5e94f``, which has that move,
built the same three routed DEFs (SHA-256 ``cc8c96f061bf...`` lane,
``a2752859483c...`` peak, ``f1dedf125296...`` top) and the same partition
views, byte for byte.

Release 1.2 follows release 1.1 (``9427057``, ``runs/release_1.1.rst``).
It recovers hold buffers, area and power at every level and changes
nothing that a user of the block sees: the RTL, the testbench, the ports,
the constraints and their budgets, the uncertainties, the OCV, the SRAM
derates and the partition latencies are those of release 1.1. The chip's
hold buffers fell from 18,114 to 3,351, its cell area from 12,923 to
11,615 um2, and its power at TT from 156.5 to 150.3 mW
(``runs/hold_recovery.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS (``signoff-42``)
     - SIGNOFF PASS (``release-07``)
   * - ``dwe_peak``
     - SIGNOFF PASS (``signoff-43``)
     - SIGNOFF PASS (``release-08``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` (``signoff-44``)
     - SIGNOFF FAIL on ``ir`` alone (``release-09``): a release allows no
       open item, so the two ``tool:`` rows fail there. Every other check
       passed (28), ``record`` and ``levels`` among them.

**The top is not signed off**, and so neither is the chip: only SIGNOFF
PASS counts. Its sign-off stays OPEN on the IR-drop check, which reads
4.80% (VDD) and 6.84% (VSS) at ``u_peak`` against 2% because it draws each
partition's current from one row of its M5 pins; the project's own check
spreads that current over the pins and reads at most 1.64%
(``make check-partition-ir``), which stands in and does not sign off.

The hand-off is described in ``doc/handoff.rst``. The committed views
(``handoff/``) are the partitions' LEF, their Liberty models at SS, TT and
FF, and their constraints in written form for both modes at the three
corners, renewed for this release; sign-off's ``rebuilt`` check holds them
equal to the views that the release build made. ``handoff/manifest.txt``
lists every hand-off file with its checksum and names the runs of this
build.

Closed
------

* Hold buffers: 3,351 over the chip against at most 9,000 (18,114 in
  release 1.1), each classified by the path it repairs (``make
  hold-classes``, ``runs/hold_recovery.rst``).
* Power at TT with the workload's activity is lower at every level: lane
  31.14 mW (32.54), peak 18.81 mW (18.86), chip 150.28 mW (156.51).
* Everything that release 1.1 met stays met: lane and peak SIGNOFF PASS;
  setup at SS at least +52.8 ps at every level; hold positive at FF at
  every level in sign-off (+5.2 ps at worst) and in flat timing, in both
  modes at SS and FF, at every lane instance and port group;
  ``check-clocks`` at SS; outline, channels, start utilization, SLVT
  share (7.4%), spares and scan chains; and the peak's global route with no
  overflow at 8 and 4 threads.
* The hand-off manifest names the runs of the build that it collects, and
  stops where none is recorded (``doc/handoff.rst``).
* The top's hold is repaired once more after its latency ECO, which the
  padding of release 1.1 had hidden (``doc/design_review.rst``, H2).

Open
----

Each row of ``signoff/pending`` stays open with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - ``dwe_top:ir:drop/VDD`` and ``drop/VSS``
     - 4.80% and 6.84% at ``u_peak`` against 2%
     - ``tool:`` sign-off draws each partition's current from one row of its
       M5 pins; sign-off 1.6d reads the same as on release 1.1. Spread over
       the pins, the top's drop is 1.64% at worst, and 1.54% with a
       partition's own drop added, against the 3% rail budget (``make
       check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 105.7 to 111.9 ps, the peak's 139.3 ps, against 185 and
       225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

The chip holds 76,031 placed cells against the plan's estimate of about
116,000, with the lane at ``STATES`` = 8, the largest legal value. Seven
mutant survivors stay listed with their arguments (``tb/README.rst``). The
SRAMs are timed by typical-only views derated by 10%, so every slack through
them is an estimate. The lane's setup at SS fell from +82.5 to +52.8 ps,
and what moved it was not traced (``runs/release_1.2.rst``). No gate-level
simulation beyond sign-off's own was run on the release layouts.
