Release 1.4
===========

Release 1.4 of Namangan-DWE is commit ``27ec716``. It holds release 1.3's
two revisions of the top and a 1.1 GHz speed grade.

* Revision A is release 1.2 (``c369016``), rebuilt byte for byte.
* Revision B is the metal-only change of revision A's routed top, made with
  the top's spare cells: ``ID`` reads 0x44574532, and ``ERRORS`` bit 2
  (``wrapped``) is set when either ``COUNT`` field wraps
  (``doc/interface.rst``, "Revisions").
* The grade is a full-mask build of every level from revision B's sources
  at a core period of 909 ps (SS, 0.63 V, 100 C), with every other target of
  the specification unchanged (``doc/plan.rst``, "1.1 GHz grade"). Its
  configurations are ``dwe_lane_1100``, ``dwe_peak_1100`` and
  ``dwe_top_1100``.

The release was built in a fresh clone with ``make signoff
SIGNOFF_FLAGS=--record``. That built revision A from synthesis to GDS, made
revision B from it (``make eco-dwe_top``), and signed off the four
configurations of release 1.3 as ``signoff-49`` to ``signoff-52``, with the
project's checks on both tops and the long revision B run. Beside it, in
its own build folder, the grade was built from synthesis to GDS and signed
off as ``signoff-53`` to ``signoff-55``, with the project's checks on its
layouts (``make checks GRADE=1100``). Revision A's three routed DEFs and
revision B's are release 1.3's byte for byte. ``signoff run
signoff/NAME.toml --release`` then ran for each configuration as
``release-14`` to ``release-20``, and ``make handoff`` collected all of
them. Figures and excerpts are in ``runs/release_1.4.rst`` and
``runs/excerpts``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS (``signoff-49``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-14``)
   * - ``dwe_peak``
     - SIGNOFF PASS (``signoff-50``)
     - SIGNOFF PASS, 28 checks, ``record`` among them (``release-15``)
   * - ``dwe_top``, revision A
     - SIGNOFF OPEN on ``ir`` alone (``signoff-51``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed, ``record`` among them (``release-16``)
   * - ``dwe_top_revb``, revision B
     - SIGNOFF OPEN on ``ir`` alone (``signoff-52``)
     - SIGNOFF FAIL on ``ir`` alone; 29 checks passed, ``frozen`` and ``record`` among them (``release-17``)
   * - ``dwe_lane_1100``
     - SIGNOFF PASS (``signoff-53``)
     - SIGNOFF PASS, 28 checks (``release-18``)
   * - ``dwe_peak_1100``
     - SIGNOFF PASS (``signoff-54``)
     - SIGNOFF PASS, 28 checks (``release-19``)
   * - ``dwe_top_1100``
     - SIGNOFF OPEN on ``ir`` alone (``signoff-55``)
     - SIGNOFF FAIL on ``ir`` alone, as a release allows no open item; 28 checks passed, ``record`` and ``levels`` among them (``release-20``)

**No top is signed off**, and so neither is the chip, at either clock rate:
only SIGNOFF PASS counts. Every top's sign-off stays OPEN on the IR-drop
check, which draws each partition's current from one row of its M5 pins.
It reads 4.80% (VDD) and 6.84% (VSS) at ``u_peak`` on both revisions and
5.12% and 7.24% on the grade, against 2%. A release allows no open item, so
the same two rows fail the tops' ``--release`` runs. The project's own
check spreads that current over the pins and reads at most 1.64% on every
top (``make check-partition-ir``); it stands in and does not sign off.

The grade
---------

The grade meets the period at every level: setup at SS is +68.2 ps at the
lane, +42.1 ps at the peak and +73.5 ps at the top, and hold at FF +6.0,
+4.5 and +6.0 ps. Flat timing across both levels passes in both modes at SS
and FF on the grade's first partition budgets, which were not rebudgeted
(``doc/budgets.rst``, "1.1 GHz grade"). Its chip draws 161.0 mW at TT with
the workload at 1.1 GHz, 146.4 pJ a cycle against release 1.3's 150.28 pJ.
Its lane keeps the SLVT cells of the adder cone through the repair after
the clock tree, the one flow setting in which the grade differs from
release 1.3 (``runs/grade_1100_closure.rst``). Uncertainty, derates, hold
margins and the tree's skew bound are release 1.3's.

The grade's hand-off sits beside release 1.3's, under the names of its
configurations (``doc/handoff.rst``, "1.1 GHz grade"). Its constraints are
the release's files read with ``DWE_GRADE`` set to 1100.

Closed
------

* Release 1.3 rebuilds exactly from the same checkout: revision A's three
  routed DEFs and revision B's have the SHA-256 of release 1.3
  (``runs/release_1.4.rst``), and their sign-off figures are release 1.3's.
* The grade's lane and peak sign off, and its top is OPEN on the two IR
  rows alone, with ``levels`` passing on the grade's own partition runs.
* Every target of the grade that the project's checks measure is met:
  outline, channels, partition utilization, threshold mix, layers, scan,
  flat timing, the partition clock pins at SS, hold buffers, spares and the
  hand-off's written constraints.

Open
----

Each row of ``signoff/pending`` stays open with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - ``dwe_top:ir:drop/VDD`` and ``drop/VSS``, and the same rows of
       ``dwe_top_revb`` and ``dwe_top_1100``
     - 4.80% and 6.84% at ``u_peak`` on both revisions, 5.12% and 7.24% on
       the grade, against 2%
     - ``tool:`` sign-off draws each partition's current from one row of its
       M5 pins. Spread over the pins, the top's drop is 1.64% at worst on
       every top, and 1.63% at worst with a partition's own drop added,
       against the 3% rail budget (``make check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 105.7 to 111.9 ps (grade 101.6 to 109.9 ps), the peak's
       139.3 ps (grade 134.7 ps), against 185 and 225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

The chip holds about 75,000 placed cells at either clock rate, against the
plan's estimate of about 116,000, with the lane at ``STATES`` = 8, the
largest legal value. The mutant survivors stay listed with their arguments
(``tb/README.rst``). The long revision B run was not simulated on a netlist,
since it takes 52 million cycles; the short one is, in sign-off's netlist
check, at both clock rates. The SRAMs are timed by typical-only views
derated by 10%, so every slack through them is an estimate.
