Release 1.8 build
=================

Release 1.8 was built in a fresh clone of commit ``1b92044`` with ``make
signoff SIGNOFF_FLAGS=--record``, started at 20:11 UTC. As in release 1.7,
the target ran release 1.3's configurations in ``build/`` beside two
background jobs, the 1.1 GHz grade followed by the derivative M256 in one
and the wide derivative in the other, with the project's checks on every
top and the long revision B run on the RTL. ``signoff run signoff/NAME.toml
--release`` ran for each configuration on 4 threads, in two queues that
took each configuration once its sign-off run had a report. ``make
hold-classes``, ``make cell-breakdown``, ``make record-paths``, ``make
handoff-record-runs``, ``make handoff`` and ``make layout-hashes`` followed.

Three commits were checked out in the clone while it ran, each changing no
input of a layout:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Runs that depend on it
   * - ``1b92044``
     - the start
     - every layout, and revision A's first top run
   * - ``4320598``
     - ``signoff/pending``: the IR rows of revisions A and B back
     - revision A's second top run, revision B's top run
   * - ``a113e84``
     - ``handoff/dwe_lane_m256.*.sdc`` back to the form the lane's flow
       writes
     - the derivative M256's second lane and top runs

Every other run reads neither file's change: the grade's and the wide
derivative's rows of ``signoff/pending`` are the same in all three, and no
other configuration names the derivative lane's constraint forms.

The first two changes mend slips of this release. The IR rows had been
taken out on a working-build reading that lacked the partitions' current
(``runs/output_rule.rst``), so revision A's first sign-off run read its two
IR rows as failures, not open items, and ended SIGNOFF FAIL. The run was
made again at ``4320598`` and its folder replaced the first, which is kept
beside it. The derivative M256's lane failed ``rebuilt`` on its six
committed constraint forms, which release 1.7's ``make handoff-commit`` had
copied from the release hand-off: that session writes two derate lines for
``fakeram_256x128``, which the lane doesn't hold, and the lane's own flow
doesn't. Its top's first run was stopped, and both were run again at
``a113e84``.

Time
----

``make signoff`` ran from 20:11 to 22:28 UTC (137 minutes), and it ended on
an error: revision A's first top run failed, and the derivative M256's job
was stopped for the reruns. The reruns of revision A's top (21:31 to 22:28)
and of the derivative M256's lane and top (22:16 to 23:03) ran beside it.
The ``--release`` runs took each configuration from 20:31 to 23:27 UTC,
two at a time on 4 threads. The machine ran at a load of 16 to 34 on 15
cores for most of the build.

Layouts
-------

``make layout-hashes`` against release 1.7's list
(``runs/layout_hashes_1.7.tsv``) finds 59 of the 72 files equal: every
file of every lane and peak, and revision A's top. The 13 that differ are
those of the four tops of revision B's function:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Files that differ
     - DEF, release 1.7 and 1.8
   * - ``dwe_top_revb``
     - DEF, GDS
     - ``621e9ae01226...``, ``6332ee753262...``
   * - ``dwe_top_1100``
     - DEF, GDS, top pins, ``floorplan.json``
     - ``a833c4ab2be8...``, ``4ab115a569dd...``
   * - ``dwe_top_m256``
     - DEF, GDS, ``floorplan.json``
     - ``9da2be3e13ea...``, ``ae13a261a031...``
   * - ``dwe_top_wide``
     - DEF, GDS, top pins, ``floorplan.json``
     - ``e0bb3f65ff2b...``, ``1d8b64bba23e...``

Each variant's ``floorplan.json`` holds the top's utilization, which moves
with its synthesized area (4,239 to 4,265 cells on the grade). The die,
core, macro places and partition shapes are the same. The pin placer put
the grade's and the wide derivative's top pins again from the new netlist,
and ``make checks`` holds them to their sides. The working build made the
same DEFs for all four tops. The new list is ``runs/layout_hashes_1.8.tsv``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks (``signoff-89``)
     - SIGNOFF PASS, 28 checks (``release-54``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks (``signoff-90``)
     - SIGNOFF PASS, 28 checks (``release-55``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-91``, the
       second run)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-56``)
   * - ``dwe_top_revb``
     - SIGNOFF OPEN on ``ir`` alone, 28 checks passed (``signoff-92``)
     - SIGNOFF FAIL on ``ir`` alone, 29 checks passed (``release-57``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS, 27 checks (``signoff-93``)
     - SIGNOFF PASS, 28 checks (``release-58``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS, 27 checks (``signoff-94``)
     - SIGNOFF PASS, 28 checks (``release-59``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-95``)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-60``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS, 27 checks (``signoff-96``, the second run)
     - SIGNOFF PASS, 28 checks (``release-61``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-97``, the
       second run)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-62``)
   * - ``dwe_lane_wide``
     - SIGNOFF PASS, 27 checks (``signoff-98``)
     - SIGNOFF PASS, 28 checks (``release-63``)
   * - ``dwe_peak_wide``
     - SIGNOFF PASS, 27 checks (``signoff-99``)
     - SIGNOFF PASS, 28 checks (``release-64``)
   * - ``dwe_top_wide``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-100``)
     - SIGNOFF FAIL on ``ir`` alone, 28 checks passed (``release-65``)

As in release 1.7, ``lock`` reads N/A in the clone, which has no locked copy
beside it. CI runs ``signoff lock``. The first runs that were replaced
ended SIGNOFF FAIL on ``ir`` (revision A's top, its IR rows missing from
``signoff/pending``) and on ``rebuilt`` (the derivative M256's lane).

``--record`` wrote ``runs/signoff.csv`` in the clone. Only the four new
tops' rows changed. The figures of every lane, peak and revision A's top are
release 1.7's.

Checks
------

Every project check passed on every top: ``make -k checks`` and ``make -k
checks-revb`` in ``make signoff``, ``make checks`` with ``GRADE=1100`` and
``wide`` there, and ``GRADE=m256`` after the derivative's reruns. The long
revision B run passed on the RTL in the build (``revbwrap``, BENCH PASS in
472.8 s). Revision B's flat timing reads the peak's ``eg_*`` ports at
+22.4 ps at SS, against +55.1 ps in release 1.7, from the tap on the
``eg_ready`` port (``runs/output_rule.rst``). ``make hold-classes`` ran with
each ``GRADE`` after the post step had run it on revision A alone, and
failed on the derivative M256's reused peak, which has no flow of its own in
that build folder. Its lane and top ran by name. ``make check-dwe_lane`` and
``make check-dwe_peak`` read a start utilization of 51.9% and 51.7%.

Hand-off
--------

``make handoff`` (23:04 to 23:38 UTC) collected the same 196 files as
release 1.7 and wrote every constraint form within 0.000 ps of its source
(3 ps allowed). Against release 1.7's manifest, 121 entries keep their
SHA-256 and 76 change. The 52 files of the four new tops (DEF, GDS,
database, netlist, three SPEFs and six constraint forms each) change with
their layouts. The 24 SPEFs of the other levels change in their ``*DATE``
line alone, with the same size and the same SHA-256 without dates. The run
and commit columns name this build's runs.

The hand-off session writes the derivative M256 lane's constraint forms with
the two derate lines for ``fakeram_256x128`` that the lane's own flow leaves
out. The manifest lists them as release 1.7's did, with the lines, and the
committed copies in ``handoff/`` stay as the flow writes them, without.
``make handoff-commit`` was not run, since it would copy the lines back and
fail the lane's ``rebuilt`` check in the next build.

CI
--

CI ran on three clean checkouts with an empty HOME: at ``998ba77`` (30 of
30 in 333 s) and at ``a113e84`` (30 of 30 in 784 s, at a load of about 20
beside the release build) during the build, and at ``cab3bab`` after it (30
of 30 in 463 s).

