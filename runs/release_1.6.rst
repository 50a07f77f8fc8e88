Release 1.6 build
=================

Release 1.6 was built in a fresh clone of commit ``1269904`` with ``make
signoff SIGNOFF_FLAGS=--record`` (00:06 to 02:14 UTC, 128 minutes). Before the
clone, release 1.5's clone, its build folder and its copied sign-off folders
were removed (39 GB), which left 86 GB free. The target wrote revision B's
and the derivative M256's sources once, then ran release 1.3 in ``build/``
beside two background jobs, each in build folders of their own:

* release 1.3 in ``build/``: revision A of every level from synthesis to
  GDS on 8 threads, revision B's top from it, the sign-off of the four
  configurations one at a time with ``--record`` on 8 threads, the peak
  first since the derivative M256's top reads its run, the project's checks
  on both tops and the long revision B run;
* the first background job: the 1.1 GHz grade in ``build/g1100`` (every
  level, its three sign-off runs on 6 threads, ``make checks GRADE=1100``),
  then the derivative M256 in ``build/gm256`` (its lane and top around
  release 1.3's peak, two sign-off runs, ``make checks GRADE=m256``);
* the second background job: the wide derivative in ``build/gwide`` (every
  level from synthesis to GDS on 8 threads, its three sign-off runs on 6
  threads, ``make checks GRADE=wide``).

``make hold-classes``, ``make cell-breakdown`` and ``make record-paths``
followed, then ``signoff run signoff/NAME.toml --release`` for every
configuration in four queues on 4 threads each, the derivative M256's top
after release 1.3's peak (02:16 to 03:55 UTC, 99 minutes). The build folder
took 21 GB after ``make signoff`` (86 GB free before, 63 GB after).

Every DEF of release 1.5 came out with release 1.5's SHA-256: revision A's
``cc8c96f061bf...`` (lane), ``a2752859483c...`` (peak) and
``f1dedf125296...`` (top), revision B's ``621e9ae01226...``, the grade's
``da2ce4189926...``, ``37d398981b51...`` and ``a833c4ab2be8...``, and the
derivative M256's ``137bdf28c244...`` (lane) and ``9da2be3e13ea...`` (top).
Their sign-off figures equal release 1.5's. The wide derivative's DEFs
(``2e131163bfe7...`` lane, ``78b3cf81e254...`` peak, ``e0bb3f65ff2b...``
top) equal those of the working build (``runs/wide_closure.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks (``signoff-65``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-30``)
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks (``signoff-66``)
     - SIGNOFF PASS, 28 checks (``release-31``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-67``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed (``release-32``)
   * - ``dwe_top_revb``
     - SIGNOFF OPEN on ``ir`` alone, 28 checks passed, ``frozen`` among
       them (``signoff-68``)
     - SIGNOFF FAIL on ``ir`` alone; 29 checks passed, ``frozen`` and ``record`` among them (``release-33``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS, 27 checks (``signoff-69``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-34``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS, 27 checks (``signoff-70``)
     - SIGNOFF PASS, 28 checks (``release-35``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed (``signoff-71``)
     - SIGNOFF FAIL on ``ir`` alone; 28 checks passed (``release-36``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS, 27 checks (``signoff-72``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-37``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed, ``levels`` among
       them (``signoff-73``)
     - SIGNOFF FAIL on ``ir`` alone; 28 checks passed, ``levels`` and ``record`` among them (``release-38``)
   * - ``dwe_lane_wide``
     - SIGNOFF PASS, 27 checks (``signoff-74``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-39``)
   * - ``dwe_peak_wide``
     - SIGNOFF PASS, 27 checks (``signoff-75``)
     - SIGNOFF PASS, 28 checks (``release-40``)
   * - ``dwe_top_wide``
     - SIGNOFF OPEN on ``ir`` alone, 27 checks passed, ``levels`` among
       them (``signoff-76``)
     - SIGNOFF FAIL on ``ir`` alone; 28 checks passed, ``levels`` and ``record`` among them (``release-41``)

The sign-off runs count 27 checks where the working build's count 28:
the clone has no locked copy beside it, so ``lock`` has nothing to compare
and reads N/A. CI runs ``signoff lock`` against the locked copy on every
change. The excerpts leave that line out.

The wide derivative's top, from ``signoff-76``::

   OPEN  ir           0 of 2 items passed, 446 s
           fail drop/VDD: 5.5917 % (at most 2), 39.1 mV at u_peak (384.324, 102.33) [open: tool: ...]
           fail drop/VSS: 6.3884 % (at most 2), 44.7 mV at u_peak (384.132, 102.334) [open: tool: ...]
   SIGNOFF OPEN dwe_top_wide (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Wide derivative against release 1.3
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff-65`` to ``-67``)
     - Wide derivative (``signoff-74`` to ``-76``)
   * - Lane setup at SS, hold at FF
     - +52.8 ps, +6.3 ps
     - +27.9 ps, +7.1 ps
   * - Peak setup at SS, hold at FF
     - +77.6 ps, +6.0 ps
     - +43.0 ps, +5.6 ps
   * - Top setup at SS, hold at FF
     - +72.3 ps, +5.2 ps
     - +20.0 ps, +4.3 ps
   * - Die
     - 356.4 x 236.592 um, 84,321 um2, 1.51 : 1
     - 411.696 x 204.66 um, 84,258 um2, 2.01 : 1
   * - Lane die, placed cells
     - 135.648 x 110.16 um (14,943 um2), 13,232
     - 78.192 x 192.24 um (15,032 um2), 12,701
   * - Peak die, placed cells
     - 33.696 x 232.2 um (7,824 um2), 15,457
     - 38.88 x 200.34 um (7,789 um2), 15,122
   * - Top placed cells
     - 7,646
     - 7,083
   * - Chip placed cells, SRAMs
     - 76,031, 21
     - 73,009, 21
   * - Chip power at TT (sign-off)
     - 150.28 mW
     - 147.11 mW
   * - of which the macros (estimate and Liberty)
     - 4 x 21.39 + 16.08 + 4.02 = 105.66 mW
     - 4 x 21.41 + 16.08 + 4.02 = 105.74 mW
   * - of which the clock trees (top, four lanes, peak)
     - 0.76 + 4 x 1.86 + 0.73 = 8.93 mW
     - 0.95 + 4 x 1.41 + 0.71 = 7.30 mW
   * - of which the buses (the top's stations, repeaters and port buffers)
     - 0.25 + 0.13 = 0.38 mW
     - 0.25 + 0.35 = 0.60 mW
   * - Lane IR drop (own)
     - 0.38%
     - 0.32%
   * - Top IR drop, sign-off / spread over the pins
     - 4.80% and 6.84% / 1.64% at worst
     - 5.59% and 6.39% / 1.61% at worst
   * - Hold buffers over the chip
     - 3,351 (lane 525, peak 332, top 919)
     - 1,338 (lane 77, peak 301, top 729)
   * - SLVT over the chip
     - 7.4%
     - 7.6% (lane 10.5%)
   * - Flat timing, whole design, func
     - +52.8 ps setup at SS, +5.2 ps hold at FF
     - +27.9 ps, +4.3 ps
   * - Flat, lane ``cell_*`` (ingress) at SS, worst instance
     - +556.1 ps (``u_lane3``)
     - +458.0 ps (``u_lane3``)
   * - Flat, lane ``res_*`` (to the east station) at SS, worst instance
     - +352.5 ps (``u_lane0``)
     - +309.4 ps (``u_lane0``)
   * - Flat, peak ``res_*`` (from the east station) at SS
     - +452.1 ps
     - +426.1 ps
   * - Flat, peak ``eg_*`` at SS
     - +52.8 ps
     - +45.6 ps

The power shares are read from each sign-off run's power report at TT with
the workload: the macros count as the specification's estimate plus their
Liberty power, the clock trees are the cells that sign-off lists on the
clock networks, and the buses are the top's station cells with the
repeaters and port buffers that the layout added, whose switching power
carries their wires. The buses draw 0.22 mW more over the longer die, and
the tall lanes' trees 0.45 mW less each. The lanes' own logic draws about
as much as release 1.3's.

The lane loses 25 ps of setup against release 1.3, on the same adder cone
(``u_sums.cand`` to ``u_magnitude.metric``), and its hold buffers fall from
525 to 77. The top keeps +20.0 ps with its registers aimed at the
partitions' latest clock tree paths (``runs/wide_closure.rst``).

Project checks
--------------

Every project check passed on every top (``make -k checks``, ``make -k
checks-revb``, and ``make checks`` with ``GRADE=1100``, ``m256`` and ``wide``,
in ``make signoff``): scan shift on every chain of every level, outline,
threshold mix, clocks at SS, layers, flat timing in both modes at SS and FF,
and the partition IR check. The long revision B run passed (``revbwrap``,
BENCH PASS in 364.9 s). On the wide derivative:

.. code-block:: text

   pass  outline                            411.696 x 204.660 um, 2.012 to 1 (target 1.95 to 2.05)
   pass  channel y 194.400 to 202.500       8.100 um (column at x 36.288, at most 12.0)
   chip         73009   67475    5534      0        7.6%  pass
   pass  dwe_top   SS  u_lane0/clk latency    193.1 ps, assumed 185 ps (within 30)
   pass  dwe_top   SS  u_peak/clk latency     229.7 ps, assumed 225 ps (within 30)
   VDD  all         5.64%   39.5 mV   1.61%   11.2 mV   pass
   VSS  u_peak         1.46%   0.31%   1.77%   pass
   dwe_top: scan shift passed
   flat timing: every slack is positive

Hand-off
--------

``make handoff`` (ended 04:24) collected 196 files, the wide
derivative's lane, peak and top (50 files) beside the others, and wrote
``handoff/manifest.txt``. Every level's written constraints time as their
source form to 0.000 ps (3 ps allowed) in both modes at SS, TT and FF, with
the period of each configuration checked in every session. The wide
derivative's lane and peak views committed before the build
(``handoff/dwe_lane_wide*``, ``handoff/dwe_peak_wide*``) passed ``rebuilt``
in ``signoff-74`` and ``-75``.

Not run or not checked
----------------------

* The long revision B run on a netlist, as in earlier releases.
* The wide derivative's benches ran on the RTL and, in sign-off's
  ``gatesim``, on the netlist at every level; the long revision B run was
  not run on the derivative, whose register file is revision B's.
* ``make check-partition-ir`` with the derivative M256's lanes loaded with
  the replaced macros' Liberty share ran on the working build, whose
  layouts are the release's byte for byte (``doc/checks.rst``).
