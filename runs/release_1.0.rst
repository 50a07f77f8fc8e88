Release 1.0 build
=================

Release 1.0 was built in a fresh clone of commit ``ab1293d`` with
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's pinned
count. That built every level from synthesis to GDS, signed each one off
with ``--record`` as ``signoff-36`` (lane), ``signoff-37`` (peak) and
``signoff-38`` (top), and ran the project's checks (``make -k checks``) on the
same layouts. ``signoff run signoff/LEVEL.toml --release`` then ran for each
level as ``release-01`` to ``release-03``, and ``make handoff`` collected the
hand-off (``doc/handoff.rst``). ``make signoff`` took 48 minutes, of which
the checks took 10.

The integrated build before it (``signoff-33`` to ``signoff-35`` at
``e8db814``) had the lane of this release and the peak before its spare
cells were moved. The peak of the release repeats ``peakfp2-09`` byte for
byte (placed database and routed DEF), and the lane repeats ``signoff-33``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff-36`` to ``-38``
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks, record within tolerance
   * - ``dwe_peak``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks, record within tolerance
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` alone (the two ``tool:`` rows), 27 checks
       passed, ``levels`` passing
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28
       checks passed

Timing
------

Worst slack in ps, ``func`` mode, from ``signoff-36`` to ``-38`` (TNS 0
everywhere):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``dwe_lane``
     - +82.5
     - +247.9
     - +288.1
     - +17.6
     - +14.4
     - +6.9
   * - ``dwe_peak``
     - +52.7
     - +153.9
     - +207.3
     - +27.8
     - +17.7
     - +11.3
   * - ``dwe_top``
     - +76.1
     - +186.1
     - +243.1
     - +16.5
     - +9.4
     - +5.8

``shift`` mode has at least +245 ps of setup at every level. The peak's
worst setup path now runs from ``eg_ready`` to the egress port register's
data input (``u_egress.eg_data[124]``), no longer to a clock gate.

Flat timing across both levels passes at every partition port group, the
lane's four instances and the peak's groups at both corners
(``doc/budgets.rst``). It fails hold on the top's own input ports:

.. code-block:: text

  mode  corner instance ports    pins     setup        TNS      hold        TNS
  func  SS     dwe_top  all                72.9        0.0      -6.8       -6.8
  func  FF     dwe_top  all               262.9        0.0      -5.5       -8.1
  func  FF     u_peak   eg_*      133     262.9                  8.5

  Startpoint: scan_in[23] (input port clocked by clk)
  Endpoint: u_station_west.g_lane[1].value_q[4]$_DFF_P_
                        224.0  224.0   clock network delay (propagated)
                             272.8 ^ u_station_west.g_lane[1].value_q[4]$_DFF_P_/CLK
                              -5.5   slack (VIOLATED)

The three failing endpoints are ``scan_in[23]`` (-5.5 ps) and two
``ig_data`` bits into ``u_ingress`` (-1.0 ps). In the flat run the top's
constraints resolve the mean clock arrival over every register of the chip,
224 ps at FF, where the top's own sign-off takes the mean over the top's
registers (``u_ingress.beat_i[24]`` as reference) that the specification's
top budgets count from. The ports are therefore timed 23 ps earlier flat than
in ``signoff-38``, where no hold path of the top is below +5.8 ps at FF. The
integrated build passed flat at +3.4 ps. This is listed in
``signoff/pending`` as ``flat-timing:hold/func``. The fix is the top's hold
margin on its input ports, or a flat run that resolves the top's ports
against its own registers, and neither was made for this release.

Clocks
------

``make check-clocks`` passes. The top's routed-latency stage put the
partition clock pins at these latencies (sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed
     - SS
     - FF
   * - ``u_lane0/clk``
     - 185
     - 192.5
     - 110.1
   * - ``u_lane1/clk``
     - 185
     - 185.2
     - 104.4
   * - ``u_lane2/clk``
     - 185
     - 191.8
     - 109.7
   * - ``u_lane3/clk``
     - 185
     - 187.0
     - 105.6
   * - ``u_peak/clk``
     - 225
     - 230.4
     - 135.5

The four lanes lie 7.3 ps apart at SS and 5.7 ps at FF. At FF every pin is
75 to 90 ps earlier than its single assumed latency, since every buffer's
delay scales with the corner; this is listed as ``check-clocks:FF``.

Power and IR drop
-----------------

Power at TT: lane 32.5 mW, peak 18.9 mW, top 156.3 mW with the partitions.
Sign-off reads the top's drop at 4.82% (VDD) and 6.87% (VSS) at
``u_peak`` against 2%, with each partition's current on one row of its M5
pins (``tool:`` rows). ``make check-partition-ir`` on the same layout:

.. code-block:: text

  net  instance           one row           spread   limit 2.0%
  VDD  u_peak      4.81%   33.7 mV   1.22%    8.6 mV   pass
  VSS  u_peak      6.86%   48.1 mV   1.18%    8.3 mV   pass
  VSS  all         6.86%   48.1 mV   1.53%   10.7 mV   pass

  net  instance  top spread     own     sum   limit 3.0%
  VDD  u_peak         1.22%   0.31%   1.53%   pass
  VSS  u_lane2        1.17%   0.36%   1.53%   pass
  VSS  u_peak         1.18%   0.37%   1.55%   pass

With the current spread over the pins the top stays within its 2% (1.53% at
worst), and with each partition's own drop added every rail stays within
3% (1.55% at worst). The grid is unchanged since ``signoff-29``.

Peak routing
------------

The peak routed first time. Its global route ended with no overflow on the
derated capacity on 8 threads, as ``peakfp2-07`` and ``peakfp2-08`` (4
threads) did on the same placement:

.. code-block:: text

  M5              194114         82021           42.25%             0 /  0 /  0
  Total           735555        285917           38.87%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (18.2, 135.7) (20.5, 137.9) um: 109% of what
  detailed routing can fill; 3.2% of the die is above 100%.

Every level routed with no router violation, and DRC and LVS pass at every
level.

Cells
-----

``make cell-breakdown`` splits each level's placed cells by origin:

.. list-table::
   :header-rows: 1

   * - Cells
     - ``dwe_lane``
     - ``dwe_peak``
     - ``dwe_top``
     - Chip
   * - synthesized logic
     - 11,462
     - 13,101
     - 4,203
     - 63,152
   * - timing repair
     - 779
     - 1,125
     - 1,978
     - 6,219
   * - hold buffers
     - 3,381
     - 1,152
     - 2,694
     - 17,370
   * - clock tree
     - 215
     - 220
     - 107
     - 1,187
   * - port buffers
     - 110
     - 518
     - 417
     - 1,375
   * - spares
     - 147
     - 161
     - 98
     - 847
   * - placed, without taps
     - 16,094
     - 16,277
     - 9,497
     - 90,150
   * - taps
     - 1,970
     - 1,973
     - 4,001
     - 13,854

The chip counts the top once, the lane four times and the peak once. Its
90,150 placed cells (89,303 without spares) stand against the plan's
estimate of about 116,000. The difference is in the synthesized logic: the
lane synthesizes to 11,568 cells with ``STATES`` = 8, the largest legal
value, against a planned 21,000, and the peak to 13,195 against 22,000
(``doc/plan.rst``, "Sizing"). Hold buffers are the largest added share,
mostly at partition and top inputs, whose minimum budgets are 0 against the
mean clock arrival. Fill, decap and the 21 SRAMs are counted apart.

SLVT cells are 9.5% of the chip (lane 13.0%, peak 0.3%, top 2.0%), against
at most 28%. The outline is 356.4 x 236.6 um (1.506 to 1, 84,321 um2 against
the goal of at most 85,000), and every scan chain shifts (lane 4 chains of
622 and 623 flops, peak 4 of 758 and 759, top 25).

Hand-off
--------

``make handoff`` collected every file, then stopped in its comparison of the
written constraints with their source form (``build/handoff/sdc_comparison.txt``)::

  level     mode   corner endpoints  setup ps   hold ps  worst setup, hold (source)
  dwe_lane  func   FF          5620     0.758     1.037  288.069, 6.870
  dwe_peak  func   SS          6384     1.513     1.361  52.690, 27.827
  dwe_top   func   SS          3241     2.025     4.050  76.053, 16.463
  largest difference 4.050 ps, tolerance 3 ps
  MISMATCH dwe_top func SS: slack differs by 4.050 ps

The lane's and the peak's written forms, which go out with the hand-off and
are committed under ``handoff/``, time every endpoint within 1.04 ps and
1.51 ps of their source forms in both modes at SS, TT and FF. The top's
written form misses the 3 ps tolerance by 1.05 ps at SS, since one
reference pin stands for the three corners where the source form resolves
one a corner. The top's written form is not a committed view, and this
stays open. The manifest step, which the stop skipped, was then run on its
own with the same arguments and the release runs named
(``flow/handoff/manifest.py --run dwe_lane=release-01 ...``); its rows for
the constraints carry ``ab1293d+changes`` because ``make signoff
SIGNOFF_FLAGS=--record`` had renewed ``runs/signoff.csv`` in that checkout,
and no other file differed.

What was not run
----------------

No gate-level simulation beyond sign-off's own was run on the release
layouts.
