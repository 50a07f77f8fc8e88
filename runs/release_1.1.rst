Release 1.1 build
=================

Release 1.1 was built in a fresh clone of commit ``9427057`` with
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's pinned
count. That built every level from synthesis to GDS, signed each one off
with ``--record`` as ``signoff-39`` (lane), ``signoff-40`` (peak) and
``signoff-41`` (top), and ran the project's checks (``make -k checks``) on the
same layouts. ``signoff run signoff/LEVEL.toml --release`` then ran for each
level as ``release-04`` to ``release-06``, and ``make handoff`` collected the
hand-off (``doc/handoff.rst``). ``make signoff``, which ends with the
project's checks, took 45 minutes (00:30 to 01:16 UTC); the checks were run
once more on their own (``make -k checks``, 8 minutes) with the same
result.

Two changes separate it from release 1.0 (``runs/release_1.0.rst``):

- The top's layout flow repairs the hold of the ``clk`` inputs that the
  top's own registers capture against a budget 30 ps early
  (``SDC_INPUT_HOLD_MARGIN`` in ``flow/dwe_top/config.mk``, commit
  ``161b014``, ``doc/budgets.rst``). Sign-off and the flat run read the
  budget itself. This closes the flat hold misses of release 1.0.
- The hand-off writes the constraints one file a mode and corner, each
  resolved at its corner as sign-off resolves the source form (commit
  ``239d881``). This closes the top's written-form comparison.

The lane and the peak are built from the same inputs as in release 1.0, and
their routed DEFs are the same byte for byte (SHA-256 ``fbdd8a57d130...``
and ``258c4af3142b...``), so their sign-off figures repeat
``signoff-36`` and ``signoff-37`` exactly.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff-39`` to ``-41``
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
       checks passed, ``record`` among them

Timing
------

Worst slack in ps, ``func`` mode, from ``signoff-39`` to ``-41`` (TNS 0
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
     - +73.7
     - +183.3
     - +242.1
     - +21.4
     - +11.1
     - +5.6

``shift`` mode has at least +224 ps of setup at every level (the top's at
SS). The top's worst setup path is still ``eg_ready`` into the peak. Its
worst hold path runs from the register port input ``reg_wdata[2]`` to
``u_reg_frontend.port_wdata[2]`` on ``clk_reg`` (+5.6 ps at FF); the
``clk_reg`` registers are all the top's, so that budget reads the same
flat.

Flat timing across both levels (``make flat-timing``, OpenSTA, sign-off's
parasitics of all three levels) passes in both modes at SS and FF, at every
partition port group and over the whole design:

.. code-block:: text

  mode  corner instance ports    pins     setup        TNS      hold        TNS
  func  SS     dwe_top  all                72.9        0.0      17.6        0.0
  func  SS     u_peak   eg_*      133      96.9                 23.0
  func  FF     dwe_top  all               261.9        0.0       5.6        0.0
  func  FF     u_lane1  res_*      61     765.1                 36.1
  func  FF     u_peak   eg_*      133     261.9                  9.5
  shift SS     dwe_top  all               231.5        0.0      23.5        0.0
  shift FF     dwe_top  all               563.1        0.0       5.6        0.0
  flat timing: every slack is positive

The whole design's worst hold at FF (+5.6 ps) is the top's own worst
hold path, ``reg_wdata[2]``, with the same figure as in ``signoff-41``. In release
1.0 the top's input ports failed here (-5.5 ps at FF, -6.8 ps at SS at
``scan_in[23]``, -1.0 ps at two ``ig_data`` bits), because the flat run
counts the top's port budgets from the mean clock arrival over the whole
chip, which the partitions' registers pull 24 ps (SS) and 19 ps (FF) earlier
than the mean over the top's own.

``make flat-timing`` now also reports the top's own port groups. Run again
with that version on the same sign-off layouts, it repeats every figure
above and gives, in ``func`` mode:

.. code-block:: text

  mode  corner instance ports    pins     setup        TNS      hold        TNS
  func  SS     dwe_top  ig_*      154     166.4                 66.2
  func  SS     dwe_top  eg_*      133      96.9                 23.0
  func  SS     dwe_top  reg_*      73    5294.0                 23.5
  func  SS     dwe_top  scan_in*   25     126.4                 67.2
  func  SS     dwe_top  scan_out*   25      92.2                161.1
  func  FF     dwe_top  ig_*      154     358.5                 16.6
  func  FF     dwe_top  eg_*      133     261.9                  9.5
  func  FF     dwe_top  reg_*      73    5380.4                  5.6
  func  FF     dwe_top  scan_in*   25     334.5                 28.5
  func  FF     dwe_top  scan_out*   25     308.7                 91.8

The inputs that the margin covers now hold at least +16.6 ps at FF
(``ig_*``), where release 1.0 had -1.0 ps.

Every lane group holds at least 372.2 ps of setup and 36.1 ps of hold flat,
and the peak's groups at least 96.9 and 9.5 ps (``eg_*``). The full table
is in ``doc/budgets.rst``.

Clocks
------

``make check-clocks`` passes at SS; the FF pin latencies are reported and
stay open as ``check-clocks:FF``. Partition clock pins, sign-off's
parasitics:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assumed
     - SS
     - FF
   * - ``u_lane0/clk``
     - 185
     - 190.9
     - 108.9
   * - ``u_lane1/clk``
     - 185
     - 186.6
     - 104.3
   * - ``u_lane2/clk``
     - 185
     - 191.4
     - 109.2
   * - ``u_lane3/clk``
     - 185
     - 189.2
     - 106.5
   * - ``u_peak/clk``
     - 225
     - 230.4
     - 135.5

The four lanes lie 4.8 ps apart at SS and 4.9 ps at FF (7.3 and 5.7 ps in
release 1.0). The top's own registers span 427.6 to 447.8 ps at SS.

Power and IR drop
-----------------

Power at TT: lane 32.5 mW, peak 18.9 mW, top 156.5 mW with the partitions.
Sign-off 1.6d reads the top's drop at 4.82% (VDD) and 6.87% (VSS) at
``u_peak`` against 2%, the figures of release 1.0, with each partition's
current on one row of its M5 pins; these stay the two ``tool:`` rows. The
same check was also run again alone on the release 1.0 layout with sign-off
1.6d (``--only ir``), with the same figures. ``make check-partition-ir`` on
the release 1.1 layout:

.. code-block:: text

  net  instance           one row           spread   limit 2.0%
  VDD  u_peak      4.81%   33.7 mV   1.22%    8.6 mV   pass
  VSS  u_peak      6.86%   48.1 mV   1.18%    8.3 mV   pass
  VSS  all         6.86%   48.1 mV   1.53%   10.7 mV   pass

  net  instance  top spread     own     sum   limit 3.0%
  VDD  u_peak         1.22%   0.31%   1.53%   pass
  VSS  u_lane2        1.17%   0.36%   1.53%   pass
  VSS  u_peak         1.18%   0.37%   1.55%   pass

The grid is unchanged since ``signoff-29``.

Cells
-----

``make cell-breakdown`` on the sign-off layouts:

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
     - 1,994
     - 6,235
   * - hold buffers
     - 3,381
     - 1,152
     - 3,438
     - 18,114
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
     - 10,257
     - 90,910
   * - taps
     - 1,970
     - 1,973
     - 4,001
     - 13,854

The top's input margin cost 744 hold buffers (2,694 in release 1.0), most
of them ahead of the ingress registers, which sit at the west edge and are
clocked late against the top's mean. The chip's 90,910 placed cells (90,063
without spares) stand against the plan's estimate of about 116,000, for the
reasons given in ``runs/release_1.0.rst``. SLVT cells are 9.4% of the chip
(top 1.8%), against at most 28%. The outline is unchanged (356.4 x 236.6
um, 84,321 um2), and every scan chain shifts.

Hand-off
--------

``make handoff`` collected every file and compared the written constraints
with their source form (``build/handoff/sdc_comparison.txt``): every level,
mode and corner timed every endpoint the same to 0.000 ps, against the
3 ps tolerance (4.05 ps at the top in release 1.0)::

  level     mode   corner endpoints  setup ps   hold ps  worst setup, hold (source)
  dwe_lane  func   FF          5620     0.000     0.000  288.069, 6.870
  dwe_peak  func   SS          6384     0.000     0.000  52.690, 27.827
  dwe_top   func   FF          3241     0.000     0.000  242.052, 5.561
  dwe_top   func   SS          3241     0.000     0.000  73.663, 21.420
  largest difference 0.000 ps, tolerance 3 ps

Its last step, the manifest, stopped: by default it names the last runs of
each level in ``runs/runs.csv``, which in the fresh clone were release
1.0's, and the top's sign-off figures no longer matched them. Once the rows
of ``signoff-39`` to ``signoff-41`` were added, the step ran again with
``HANDOFF_RUNS="dwe_lane=signoff-39 dwe_peak=signoff-40
dwe_top=signoff-41"``, and ``handoff/manifest.txt`` lists the 50 files. Its
rows for the constraints carry ``9427057+changes``, because ``make signoff
SIGNOFF_FLAGS=--record`` had renewed ``runs/signoff.csv`` in that checkout
and the run table had the new rows; no other file differed. The committed
partition views under ``handoff/`` equal the ones that the build wrote, as
sign-off's ``rebuilt`` check found (10 of 10 items for each partition).

What was not run
----------------

No gate-level simulation beyond sign-off's own was run on the release
layouts.
