Release 1.5
===========

Release 1.5 of Namangan-DWE is commit ``711b65e``. It holds release 1.4 as
it was, and a derivative with other record memories.

* Revision A is release 1.2 (``c369016``), rebuilt byte for byte.
* Revision B is the metal-only change of revision A's routed top, made with
  the top's spare cells: ``ID`` reads 0x44574532, and ``ERRORS`` bit 2
  (``wrapped``) is set when either ``COUNT`` field wraps
  (``doc/interface.rst``, "Revisions").
* The 1.1 GHz grade is a full-mask build of every level from revision B's
  sources at a core period of 909 ps (``doc/plan.rst``, "1.1 GHz grade"),
  rebuilt byte for byte from release 1.4.
* The derivative M256 is a full-mask build of revision B's function at
  1.0 GHz in which each lane's two record banks sit on one
  ``fakeram7_256x256`` each, in place of two ``fakeram_256x128``. The chip
  then has 13 macros. The peak is release 1.3's hardened ``dwe_peak``,
  reused as it is with its layout, views and sign-off run. Its
  configurations are ``dwe_lane_m256`` and ``dwe_top_m256``
  (``doc/plan.rst``, "Derivative M256").

The release was built in a fresh clone with ``make signoff
SIGNOFF_FLAGS=--record``. That built revision A from synthesis to GDS, made
revision B from it and signed off release 1.3's four configurations as
``signoff-56`` to ``signoff-59``, with the project's checks on both tops and
the long revision B run. Beside it, in build folders of their own, the
grade was built and signed off as ``signoff-60`` to ``signoff-62``, and then
the derivative's lane and top as ``signoff-63`` and ``signoff-64``, each
with the project's checks on its layouts. The DEFs of revisions A and B and
of the grade have release 1.4's SHA-256. ``signoff run signoff/NAME.toml
--release`` then ran for each configuration as ``release-21`` to
``release-29``, and ``make handoff`` collected all of them. Figures and
excerpts are in ``runs/release_1.5.rst`` and ``runs/excerpts``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS (``signoff-56``)
     - SIGNOFF PASS (``release-21``)
   * - ``dwe_peak``
     - SIGNOFF PASS (``signoff-57``)
     - SIGNOFF PASS (``release-22``)
   * - ``dwe_top``, revision A
     - SIGNOFF OPEN on ``ir`` alone (``signoff-58``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item
       (``release-23``)
   * - ``dwe_top_revb``, revision B
     - SIGNOFF OPEN on ``ir`` alone (``signoff-59``)
     - SIGNOFF FAIL on ``ir`` alone (``release-24``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS (``signoff-60``)
     - SIGNOFF PASS (``release-25``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS (``signoff-61``)
     - SIGNOFF PASS (``release-26``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-62``)
     - SIGNOFF FAIL on ``ir`` alone (``release-27``)
   * - ``dwe_lane_m256``
     - SIGNOFF PASS (``signoff-63``)
     - SIGNOFF PASS (``release-28``)
   * - ``dwe_top_m256``
     - SIGNOFF OPEN on ``ir`` alone, ``levels`` passing on its lane's run
       and release 1.3's peak run (``signoff-64``)
     - SIGNOFF FAIL on ``ir`` alone (``release-29``)

**No top is signed off**, and so neither is the chip, in any configuration:
only SIGNOFF PASS counts. Every top's sign-off stays OPEN on the IR-drop
check, which draws each partition's current at one place of its M5 pins.
It reads 4.80% (VDD) and 6.84% (VSS) at ``u_peak`` on both revisions, 5.12%
and 7.24% on the grade and 4.78% and 6.76% on the derivative, against 2%.
A release allows no open item, so the same two rows fail the tops'
``--release`` runs. The project's own check spreads that current over the
pins and reads at most 1.64% on every top (``make check-partition-ir``); it
stands in and does not sign off.

The derivative
--------------

The derivative's lane signs off at +45.0 ps of setup at SS and +7.1 ps of
hold at FF, and its top at +64.6 ps and +4.1 ps. Flat timing across both
levels passes in both modes at SS and FF on release 1.3's lane budgets,
which were not rebudgeted (``doc/budgets.rst``, "Derivative M256"): every
lane port keeps at least +357.1 ps of setup and +18.8 ps of hold. The lane
assumes 240 ps of clock latency at its pins, 55 ps more than release 1.3's
lane, because its own tree is shorter, and the top meets it within 5 ps at
SS. The lane's global route has no overflow at 8 and 4 threads, and the
router left no violation at either macro edge, where each macro's 512 data
pins leave one 77 um stretch of M4.

The die is 355.5 x 236.6 um (84,117 um2, 1.50 : 1) against release 1.3's
84,321 um2. The chip holds 72,084 placed cells and 13 SRAMs, with 1,217 hold
buffers and 8.8% SLVT. Its power at TT with the workload is 124.81 mW as
sign-off counts it, against release 1.3's 150.28 mW. Sign-off counts each
macro as the specification's estimate (5.0 mW for a 256x256, 2.5 mW for a
256x128) plus its Liberty power, and the 256x256's Liberty carries the
energy of one 256x128. With the Liberty share of the replaced macros added
back (22.1 mW over the chip) the derivative comes to 146.9 mW, still below
release 1.3 (``runs/release_1.5.rst``).

The derivative's hand-off sits beside the others under the names of its
configurations (``doc/handoff.rst``, "Derivative M256"). Its top takes
release 1.3's peak views.

The grade
---------

The grade is release 1.4's, rebuilt byte for byte with the same figures:
setup at SS +68.2 ps at the lane, +42.1 ps at the peak and +73.5 ps at the
top, hold at FF +6.0, +4.5 and +6.0 ps, and 161.0 mW at TT with the workload
at 1.1 GHz, 146.4 pJ a cycle against release 1.3's 150.28 pJ
(``runs/grade_1100_closure.rst``).

Closed
------

* Release 1.4 rebuilds exactly from the same checkout: revision A's three
  routed DEFs, revision B's and the grade's three have release 1.4's
  SHA-256, and their sign-off figures are release 1.4's.
* The derivative's lane signs off, and its top is OPEN on the two IR rows
  alone, with ``levels`` passing on the derivative lane's run and release
  1.3's peak run.
* Every target of the derivative that the project's checks measure is met:
  outline, channels, partition utilization, threshold mix, layers, scan,
  flat timing, the partition clock pins at SS, hold buffers, spares, power
  and the hand-off's written constraints.
* The merged GDS carries no build date, so a layout streamed again is the
  same bytes and sign-off's ``levels`` holds (``doc/handoff.rst``).

Open
----

Each row of ``signoff/pending`` stays open with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - ``dwe_top:ir:drop/VDD`` and ``drop/VSS``, and the same rows of
       ``dwe_top_revb``, ``dwe_top_1100`` and ``dwe_top_m256``
     - 4.80% and 6.84% at ``u_peak`` on both revisions, 5.12% and 7.24% on
       the grade, 4.78% and 6.76% on the derivative, against 2%
     - ``tool:`` sign-off draws each partition's current at one place of
       its M5 pins. Spread over the pins, the top's drop is 1.64% at worst
       on every top, and 1.63% at worst with a partition's own drop added,
       against the 3% rail budget (``make check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 105.7 to 111.9 ps (grade 101.6 to 109.9 ps, derivative
       136.6 to 141.2 ps), the peak's 139.3 ps (grade 134.7 ps, derivative
       131.9 ps), against the assumed 185 ps (derivative 240 ps) and 225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

The chip holds 72,000 to 76,000 placed cells in every configuration,
against the plan's estimate of about 116,000, with the lane at ``STATES`` =
8, the largest legal value. The mutant survivors stay listed with their
arguments (``tb/README.rst``). The long revision B run was not simulated on
a netlist, since it takes 52 million cycles; the short one is, in sign-off's
netlist check, in every configuration. The SRAMs are timed by typical-only
views derated by 10%, so every slack through them is an estimate. Release
1.4's record is ``runs/release_1.4.rst``.
