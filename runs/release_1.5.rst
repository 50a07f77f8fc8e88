Release 1.5 build
=================

Release 1.5 was built in a fresh clone of commit ``711b65e`` with ``make
signoff SIGNOFF_FLAGS=--record`` (18:35 to 20:27 UTC, 112 minutes). Before
the clone, the build folders of earlier sessions (release 1.3's and 1.4's
clones and their copied sign-off folders, 52 GB) were removed, which left
91 GB free. The target wrote revision B's and the derivative's sources once,
then ran release 1.3 in ``build/`` beside one background job, each in build
folders of their own:

* release 1.3 in ``build/``: revision A of every level from synthesis to
  GDS on 8 threads, revision B's top from it, the sign-off of the four
  configurations one at a time with ``--record`` on 8 threads, the peak
  first since the derivative's top reads its run, the project's checks on
  both tops and the long revision B run (``revbwrap``, BENCH PASS in
  369 s);
* the background job: the 1.1 GHz grade in ``build/g1100`` (every level,
  its three sign-off runs on 6 threads, ``make checks GRADE=1100``), then
  the derivative in ``build/gm256`` (its lane and top from synthesis to GDS
  around release 1.3's peak, the sign-off of ``dwe_lane_m256`` and
  ``dwe_top_m256`` on 6 threads, and ``make checks GRADE=m256``).

``make hold-classes``, ``make cell-breakdown`` and ``make record-paths`` for
each followed, then ``signoff run signoff/NAME.toml --release`` for every
configuration in three queues on 5 threads each, the derivative's top after
release 1.3's peak. The build folder took 16 GB after ``make signoff``
(91 GB free before, 75 GB after).

An earlier start of the same build, from ``8a86213``, was stopped after its
first three runs: release 1.3's lane failed ``rebuilt``, because the
configuration's glob for the lane's committed Liberty views,
``dwe_lane_[a-z]*.lib``, also took the derivative lane's files.
``711b65e`` names the three corners in the glob, and every partition's
``rebuilt`` check was then run on the working build and passed.

Every DEF of release 1.4 came out with release 1.4's SHA-256: revision A's
``cc8c96f061bf...`` (lane), ``a2752859483c...`` (peak) and
``f1dedf125296...`` (top), revision B's ``621e9ae01226...``, and the
grade's ``da2ce4189926...``, ``37d398981b51...`` and ``a833c4ab2be8...``.
Their sign-off figures equal release 1.4's. The derivative's DEFs
(``137bdf28c244...`` lane, ``9da2be3e13ea...`` top) equal those of the
working build (``runs/m256_closure.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks (``signoff-56``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-21``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks (``signoff-57``)
     - SIGNOFF PASS, 28 checks (``release-22``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-58``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed (``release-23``)
   * - ``dwe_top_revb``
     - SIGNOFF OPEN on ``ir`` alone, 28 checks passed, ``frozen`` among
       them (``signoff-59``)
     - SIGNOFF FAIL on ``ir`` alone; 29 checks passed, ``frozen`` and ``record`` among them (``release-24``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS, 27 checks (``signoff-60``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-25``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS, 27 checks (``signoff-61``)
     - SIGNOFF PASS, 28 checks (``release-26``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-62``)
     - SIGNOFF FAIL on ``ir`` alone; 28 checks passed (``release-27``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS, 27 checks (``signoff-63``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-28``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed, ``levels`` among
       them (``signoff-64``)
     - SIGNOFF FAIL on ``ir`` alone; 28 checks passed, ``levels`` and ``record`` among them (``release-29``)

The derivative's top, from ``signoff-64``::

   OPEN  ir           0 of 2 items passed, 345 s
           fail drop/VDD: 4.7753 % (at most 2), 33.4 mV at u_peak (330.648, 118.26) [open: tool: ...]
           fail drop/VSS: 6.7631 % (at most 2), 47.3 mV at u_peak (330.456, 118.264) [open: tool: ...]
   SIGNOFF OPEN dwe_top_m256 (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Derivative against release 1.3
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff-56`` to ``-58``)
     - Derivative M256 (``signoff-63``, ``-64``)
   * - Lane setup at SS, hold at FF
     - +52.8 ps, +6.3 ps
     - +45.0 ps, +7.1 ps
   * - Top setup at SS, hold at FF
     - +72.3 ps, +5.2 ps
     - +64.6 ps, +4.1 ps
   * - Lane die
     - 135.648 x 110.16 um (14,943 um2)
     - 135.216 x 110.16 um (14,895 um2)
   * - Lane placed cells, cell area
     - 13,232, 2,006.7 um2
     - 12,244, 1,929.0 um2
   * - Lane synthesized cells
     - 11,564
     - 11,524
   * - Lane macros
     - 4 x ``fakeram_256x128`` (16.72 x 84 um)
     - 2 x ``fakeram7_256x256`` (33.25 x 84 um)
   * - Chip macros, placed cells
     - 21, 76,031
     - 13, 72,084
   * - Die
     - 356.4 x 236.592 um, 84,321 um2
     - 355.536 x 236.592 um, 84,117 um2
   * - Chip power at TT (sign-off)
     - 150.28 mW
     - 124.81 mW
   * - of which the partitions and macros
     - 147.40 mW
     - 121.76 mW
   * - of which the lanes' record macros
     - 4 x 21.39 = 85.56 mW
     - 4 x 15.87 = 63.46 mW
   * - clock trees (top, four lanes, peak)
     - 0.76 + 4 x 1.86 + 0.73 = 8.93 mW
     - 0.90 + 4 x 1.42 + 0.73 = 7.32 mW
   * - Chip power with the replaced macros' Liberty share added back
     - 150.28 mW
     - 146.9 mW
   * - Lane IR drop (own)
     - 0.38%
     - 0.28%
   * - Top IR drop, sign-off / spread over the pins
     - 4.80% and 6.84% / 1.64% at worst
     - 4.78% and 6.76% / 1.51% at worst
   * - Hold buffers over the chip
     - 3,351 (lane 525, peak 332, top 919)
     - 1,217 (lane 63, peak 332, top 633)
   * - SLVT over the chip
     - 7.4%
     - 8.8% (lane 12.4%)
   * - Flat timing, whole design, func
     - +52.8 ps setup at SS, +5.2 ps hold at FF
     - +45.0 ps, +4.1 ps

Sign-off counts each macro as the specification's estimate plus its Liberty
power. A ``fakeram_256x128`` reads 2.848 mW above its 2.5 mW estimate in the
lane's workload, and a ``fakeram7_256x256`` 2.933 mW above its 5.0 mW, since
its Liberty carries the energy of one 256x128. Each 256x256 thus counts
2.763 mW less than the two 256x128 that it replaces would with their
Liberty, 22.1 mW over the chip's eight. With that added back the derivative
draws 146.9 mW, below release 1.3's 150.28 mW. The lanes' own logic draws
less too: 8.9 mW a lane against 9.8 mW, with a smaller clock tree.

The lane's hold buffers fell from 525 to 63, nearly all of them between
registers (439 to 11, ``make hold-classes GRADE=m256``). The derivative's
lane has one logic region under a shorter tree, whose registers lie within
11 ps of each other at SS (``clock_skew``, ``signoff-63``); the cause was not
traced further.

Project checks
--------------

Every project check passed on every top (``make -k checks``, ``make -k
checks-revb``, ``make checks GRADE=1100`` and ``make checks GRADE=m256`` in
``make signoff``): scan shift on every chain of every level, outline,
threshold mix, clocks at SS (the FF pin latencies are reported, as in
release 1.3), layers, flat timing in both modes at SS and FF, and the
partition IR check. On the derivative:

.. code-block:: text

   pass  outline                            355.536 x 236.592 um, 1.503 to 1 (target 1.45 to 1.55)
   pass  channel y 112.320 to 124.272       11.952 um (column at x 36.288, at most 12.0)
   chip         72084   65731    6353      0        8.8%  pass
   pass  dwe_top   SS  u_lane0/clk latency    244.6 ps, assumed 240 ps (within 30)
   pass  dwe_top   SS  u_peak/clk latency     226.9 ps, assumed 225 ps (within 30)
   VDD  all         4.77%   33.4 mV   1.10%    7.7 mV   pass
   VSS  all         6.76%   47.3 mV   1.51%   10.5 mV   pass
   dwe_top: scan shift passed

Record paths on the release build (``make record-paths``, SS then FF) equal
those of the working build in ``runs/m256_closure.rst``.

Hand-off
--------

``make handoff`` (22:00 to 22:16) collected 146 files, the derivative's
lane and top (32 files) beside release 1.3's, revision B's and the grade's,
and wrote ``handoff/manifest.txt``. Every level's written constraints time
as their source form to 0.000 ps (3 ps allowed) in both modes at SS, TT and
FF, with the period of each configuration checked in every session (909 ps
for the grade, 1,000 ps for release 1.3 and the derivative, 10 ns in
``shift``). The GDS of every level now streams with zeroed dates, so the
manifest marks each as rebuilding to the same bytes.

Not run or not checked
----------------------

* The long revision B run on a netlist, as in earlier releases.
* The derivative's benches on the netlist run in sign-off's ``gatesim`` at
  both levels; the long revision B run was not run on the derivative's RTL,
  whose register file is revision B's.
* ``make check-partition-ir`` was not run with the derivative lanes loaded
  with the replaced macros' Liberty share; a lane so loaded (about 30.4 mW)
  stays below release 1.3's lane (31.14 mW) on the same grid.
