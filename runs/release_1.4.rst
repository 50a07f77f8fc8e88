Release 1.4 build
=================

Release 1.4 was built in a fresh clone of commit ``27ec716`` with ``make
signoff SIGNOFF_FLAGS=--record`` (13:11 to 14:44 UTC, 93 minutes). The target
wrote revision B's sources once, then ran two builds side by side, each in
its own build folder:

* release 1.3 in ``build/``: revision A of every level from synthesis to
  GDS on 8 threads, revision B's top from it (``make eco-dwe_top``), the
  sign-off of the four configurations one at a time with ``--record`` on 8
  threads, the project's checks on both tops (``make -k checks``, ``make -k
  checks-revb``) and the long revision B run (``make eco-wrap-test``);
* the 1.1 GHz grade in ``build/g1100``: every level from synthesis to GDS on
  8 threads, the sign-off of ``dwe_lane_1100``, ``dwe_peak_1100`` and
  ``dwe_top_1100`` one at a time on 6 threads, and ``make checks
  GRADE=1100``. It finished at 14:19.

``make hold-classes`` and ``make cell-breakdown`` for both followed, then
``signoff run signoff/NAME.toml --release`` for each configuration, in two
queues of one to two runs on 5 threads each.

The disk filled while the sign-off folders were being copied aside after
``make signoff``. The first ``--release`` runs of ``dwe_lane`` and
``dwe_lane_1100`` then failed for want of space, after emptying their
folders, and the ``--release`` runs of both peaks were stopped just after
they had begun, with their folders emptied too. Old build folders of earlier
sessions were deleted to free space. The lanes' folders were put back from
their copies, which were complete. The two peaks' sign-off runs were run
again in the same clone at the same commit (``signoff run
signoff/NAME.toml -j 7 --record``, 14:50 to 15:00), and every figure
equals that of ``make signoff``'s runs in its log. The ``--release`` runs
of all seven configurations then ran from the start (15:01).

An earlier start of the same build, from ``2477be5``, was stopped after its first two runs: the
partitions' ``rebuilt`` check failed, because the committed written
constraints of release 1.3 lacked the comment lines that the constraint
files had gained for the grade. ``27ec716`` commits the rebuilt files (the
LEF and Liberty views were unchanged, and the written constraints differ in
those comment lines alone) and the grade's views.

Revision A's three DEFs have release 1.3's SHA-256 (``cc8c96f061bf...``
lane, ``a2752859483c...`` peak, ``f1dedf125296...`` top), and so does
revision B's (``621e9ae01226...``). Every figure of ``signoff-49`` to
``-52`` equals that of ``signoff-45`` to ``-48``. The grade's DEFs
(``da2ce4189926...`` lane, ``37d398981b51...`` peak, ``a833c4ab2be8...``
top) are those of the working build, whose lane and peak ran on 4 to 6
threads.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks (``signoff-49``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-14``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks (``signoff-50``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-15``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-51``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed, ``record`` among them (``release-16``)
   * - ``dwe_top_revb``
     - SIGNOFF OPEN on ``ir`` alone, 28 checks passed, ``frozen`` among
       them (``signoff-52``)
     - SIGNOFF FAIL on ``ir`` alone; 29 checks passed, ``frozen`` and ``record`` among them (``release-17``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS, 27 checks (``signoff-53``)
     - SIGNOFF PASS, 28 checks (``release-18``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS, 27 checks (``signoff-54``)
     - SIGNOFF PASS, 28 checks (``release-19``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed, ``levels`` among them
       (``signoff-55``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed, ``record`` and ``levels`` among them (``release-20``)

No top is signed off: only SIGNOFF PASS counts, and every top stays OPEN
on its two IR-drop rows of ``signoff/pending``. The ``--release`` runs of
the partitions ran from 15:01 to 15:19 UTC, and those of the three tops side
by side from 15:19 to 15:50. The ``lock`` check was not
applicable in the release clone, which has no locked copy of the limits
beside it; in the working tree ``signoff lock`` passes, and CI runs it
first. The excerpts in ``runs/excerpts`` leave that line out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Peak
     - Top, A
     - Top, B
     - Grade lane
     - Grade peak
     - Grade top
   * - Period (ps)
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 909
     - 909
     - 909
   * - Setup at SS (ps)
     - +52.8
     - +77.6
     - +72.3
     - +72.2
     - +68.2
     - +42.1
     - +73.5
   * - Hold at FF (ps)
     - +6.3
     - +6.0
     - +5.2
     - +5.4
     - +6.0
     - +4.5
     - +6.0
   * - Power at TT (mW)
     - 31.14
     - 18.81
     - 150.28 (chip)
     - 150.28 (chip)
     - 33.37
     - 20.05
     - 161.00 (chip)
   * - Placed cells
     - 13,232
     - 15,457
     - 7,646
     - 7,646
     - 13,159
     - 15,221
     - 7,574
   * - Wire length (um)
     - 114,404
     - 165,770
     - 99,670
     - 101,178
     - 115,352
     - 150,073
     - 103,766
   * - IR drop, sign-off's reading (VDD / VSS)
     - 0.36% / 0.38%
     - 0.31% / 0.37%
     - 4.80% / 6.84%
     - 4.80% / 6.84%
     - 0.36% / 0.40%
     - 0.34% / 0.41%
     - 5.12% / 7.24%

The grade's chip draws 161.00 mW at TT with the workload's activity at
1.1 GHz, which is 146.35 pJ a cycle against release 1.3's 150.28 pJ (at
most 5% more was allowed): its partitions draw 7% more power in 9% less
time a cycle.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
     - Grade
   * - ``check-scan``
     - every chain shifts
     - every chain shifts; chain 21 has 288 flops, not inverted
     - every chain shifts
   * - ``flat-timing``, whole design (setup SS, hold FF)
     - +52.8 ps, +5.2 ps
     - +52.8 ps, +5.4 ps
     - +43.9 ps, +6.0 ps
   * - ``flat-timing``, lane groups
     - at least +352.5 ps, +18.3 ps
     - at least +352.5 ps, +18.3 ps
     - at least +259.6 ps, +18.9 ps
   * - ``flat-timing``, peak groups
     - at least +52.8 ps, +13.0 ps
     - at least +55.1 ps, +13.0 ps
     - at least +68.5 ps, +19.2 ps
   * - ``check-clocks`` at SS
     - lanes 186.5 to 195.4 ps, peak 235.6 ps
     - the same
     - lanes 179.6 to 189.3 ps, peak 229.5 ps
   * - ``check-partition-ir``, spread / with the partition's own drop
     - 1.64% / 1.54% at worst
     - the same
     - 1.64% / 1.63% at worst
   * - ``check-outline``, ``check-vt``, ``check-layers``
     - pass
     - pass
     - pass; 357.264 x 236.592 um, 1.51 : 1; SLVT 8.4% over the chip

``make eco-wrap-test`` passed ``revbwrap`` on revision B's RTL in 356.7 s. ``make
hold-classes`` classified every hold buffer: release 1.3's as before (lane
525, peak 332, top 919, chip 3,351), and the grade's lane 464, peak 275 and
top 658, 2,789 over the chip against at most 9,000. ``make cell-breakdown``
gave 75,431 placed cells without taps for the grade (lane 13,159, peak
15,221, top 7,574), with 147, 161 and 98 spare cells, about 1% of each
level.

Hand-off
--------

``make handoff`` (15:50 to 16:08 UTC, in the same clone, with
``HANDOFF_COMMIT=27ec716``) collected 114 files of the seven configurations,
after ``flow/handoff/record_runs.py --commit 27ec716`` had recorded the
sign-off and ``--release`` runs. The manifest names ``signoff-49`` to
``signoff-55``. The written constraints of every level time as the source
form to 0.000 ps in both modes at SS, TT and FF (3 ps allowed); for the
grade the source form is read with ``DWE_GRADE`` set to 1100. Every
partition's committed views passed sign-off's ``rebuilt`` check (10 of 10
items each, ``signoff-49``, ``-50``, ``-53`` and ``-54``), and ``make
handoff-commit`` changed no committed view.

What was not run
----------------

No gate-level run of the long revision B test was made (52 million cycles;
the short run goes through sign-off's netlist check at both clock rates).
The proofs behind the mutant survivors were not run again on revision B's
register file. The grade's first budget sets were not rebudgeted, since the
first flat run passed every group (``runs/grade_1100_closure.rst``).
