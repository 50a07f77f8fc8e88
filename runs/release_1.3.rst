Release 1.3 build
=================

Release 1.3 was built in a fresh clone of commit ``d2dd86f`` with
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's pinned
count. That built revision A of every level from synthesis to GDS, made
revision B's top from revision A's (``make eco-dwe_top``), signed off the
four configurations with ``--record``, ran the project's checks on both
tops (``make -k checks``, ``make -k checks-revb``) and the long revision B
run (``make eco-wrap-test``). It took 86 minutes (08:25 to 09:51 UTC). ``make hold-classes`` and ``make cell-breakdown``
followed, then ``signoff run signoff/NAME.toml --release`` for each
configuration, the two tops side by side on 6 threads each. The hand-off
scripts for revision B (``3d9df64``, ``3e73d0e``) and documents were
committed after ``d2dd86f`` and change no file that ``make signoff``
reads. The clone was brought to ``a88766f`` before the runs were recorded
(``flow/handoff/record_runs.py --commit d2dd86f``, for the sign-off and the
``--release`` runs) and before ``make handoff HANDOFF_COMMIT=d2dd86f``.

Revision A is release 1.2 again. Its three DEFs have the SHA-256 of release
1.2 (``cc8c96f061bf...`` lane, ``a2752859483c...`` peak,
``f1dedf125296...`` top), and every figure of ``signoff-45`` to ``-47``
equals that of ``signoff-42`` to ``-44``. Revision B's DEF
(``621e9ae01226...``) is the one that the working build made before the
release, byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks (``signoff-45``)
     - SIGNOFF PASS, 28 checks, ``record`` within tolerance (``release-10``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks (``signoff-46``)
     - SIGNOFF PASS, 28 checks, ``record`` within tolerance (``release-11``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-47``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed, ``record`` among them (``release-12``)
   * - ``dwe_top_revb``
     - SIGNOFF OPEN on ``ir`` alone, 28 checks passed, ``frozen`` among them (``signoff-48``)
     - SIGNOFF FAIL on ``ir`` alone; 29 checks passed, ``frozen`` and ``record`` among them (``release-13``)

Neither top is signed off: only SIGNOFF PASS counts, and both stay OPEN on
the two IR-drop rows of ``signoff/pending``. The ``--release`` runs of the
tops ran side by side on 6 threads each (10:03 to 10:27 UTC). Excerpts of all
eight runs are in ``runs/excerpts``. The ``lock`` check was not applicable
in the release clone, which has no locked copy of the limits beside it; in
the working tree ``signoff lock`` passes, and CI runs it first. The
excerpts leave that line out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Peak
     - Top, revision A
     - Top, revision B
   * - Setup at SS (ps)
     - +52.8
     - +77.6
     - +72.3
     - +72.2
   * - Hold at FF (ps)
     - +6.3
     - +6.0
     - +5.2
     - +5.4
   * - Power at TT (mW)
     - 31.14
     - 18.81
     - 150.28 (chip)
     - 150.28 (chip)
   * - Placed cells
     - 13,232
     - 15,457
     - 7,646
     - 7,646
   * - Wire length (um)
     - 114,404
     - 165,770
     - 99,670
     - 101,178
   * - IR drop, sign-off's reading
     - 0.38%
     - 0.37%
     - 4.80% / 6.84%
     - 4.80% / 6.84%

The project's checks
--------------------

``make -k checks`` (revision A) and ``make -k checks-revb`` (revision B,
the partitions' own runs with revision B's top) both passed every check:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``check-scan``
     - 25 chains shift; chain 21 has 287 flops, inverted
     - 25 chains shift; chain 21 has 288 flops, not inverted
   * - ``flat-timing``, whole design (setup SS, hold FF)
     - +52.8 ps, +5.2 ps
     - +52.8 ps, +5.4 ps
   * - ``flat-timing``, lane groups
     - at least +352.5 ps, +18.3 ps
     - at least +352.5 ps, +18.3 ps
   * - ``flat-timing``, peak groups
     - at least +52.8 ps, +13.0 ps
     - at least +55.1 ps, +13.0 ps
   * - ``check-clocks`` at SS
     - lanes 186.5 to 195.4 ps, peak 235.6 ps
     - the same
   * - ``check-partition-ir``
     - 1.64% at worst spread over the pins, 1.54% with a partition's own
       drop
     - the same
   * - ``check-outline``, ``check-vt``, ``check-layers``
     - pass
     - pass

``make eco-wrap-test`` passed ``revbwrap`` on revision B's RTL in 364.5 s.
``make hold-classes`` classified every hold buffer (lane 525, peak 332, top
919, chip 3,351) and ``make cell-breakdown`` gave 76,031 placed cells
without taps, both as in release 1.2; revision B adds no cell.

Hand-off
--------

``make handoff`` (10:28 to 10:35 UTC, from the clone brought to
``a88766f``, with ``HANDOFF_COMMIT=d2dd86f``) collected 64 files of the four
configurations. The manifest names ``signoff-45`` to ``signoff-48`` at
``d2dd86f``, and the written constraints of every level, revision B's top
included, time as the source form to 0.000 ps in both modes at SS, TT and
FF (3 ps allowed). The partitions' committed views passed sign-off's
``rebuilt`` check again (10 of 10 items each).

What was not run
----------------

No gate-level run of the long revision B test was made (52 million cycles;
the short run goes through sign-off's netlist check). The proofs behind
revision A's mutant survivors were not run again on revision B's register
file. The layout tool's own timing session could not run at the fast
corner alone, so the hold figures are sign-off's.
