Sign-off's IR rows run again on release 1.8's layouts
=====================================================

Every top's sign-off is OPEN on its two ``tool:`` IR rows. After release
1.8 the tool library's notes asked for every ``tool:`` row to be tried
again. Sign-off was still version 1.6d.

What ran
--------

The working checkout at ``418ffbd`` rebuilt every level of the twelve
configurations from the RTL to GDS in an empty ``build/``. Release 1.8's
layout inputs are unchanged from ``a113e84`` to ``418ffbd``, which change
documents and run records only. The build started at 01:25 UTC on 28
December. Each configuration was signed off once with ``signoff run
signoff/NAME.toml`` on 6 or 8 threads, from 01:34 to 03:34 UTC, in two
queues side by side:

* revision A's lane, peak and top, then revision B's metal-only change and
  its top, then the derivative M256's lane and top, which read revision A's
  peak and its run;
* the 1.1 GHz grade's three levels, then the wide derivative's.

The runs are ``signoff-101`` to ``signoff-112`` in ``runs/runs.csv``, with
excerpts in ``runs/excerpts``, where the build folder's path on the machine
is written as ``build/``. They did not use ``--record`` or ``--release``,
and the project's checks and hand-off were not run again.

Results
-------

Every run's ``record`` check compared its figures with ``runs/signoff.csv``
and passed, so each rebuilt layout gives release 1.8's setup, hold, power,
area and bench figures. Every lane and peak signs off, and every top stays
OPEN on ``ir`` alone, with the drop that release 1.8 read:

.. list-table::
   :header-rows: 1

   * - Top
     - Run
     - Drop, VDD
     - Drop, VSS
     - Release 1.8
   * - ``dwe_top``
     - ``signoff-103``
     - 4.80% (33.6 mV)
     - 6.84% (47.9 mV)
     - ``signoff-91``, the same
   * - ``dwe_top_revb``
     - ``signoff-104``
     - 4.80% (33.6 mV)
     - 6.84% (47.9 mV)
     - ``signoff-92``, the same
   * - ``dwe_top_1100``
     - ``signoff-107``
     - 5.12% (35.9 mV)
     - 7.24% (50.7 mV)
     - ``signoff-95``, the same
   * - ``dwe_top_m256``
     - ``signoff-109``
     - 4.78% (33.4 mV)
     - 6.76% (47.3 mV)
     - ``signoff-97``, the same
   * - ``dwe_top_wide``
     - ``signoff-112``
     - 5.59% (39.1 mV)
     - 6.39% (44.7 mV)
     - ``signoff-100``, the same

The limit is 2%. Sign-off still draws each partition's whole current at the
centre row of its M5 pin straps, so the ten rows stay in
``signoff/pending`` with their ``tool:`` reasons, and ``make
check-partition-ir`` stands in as before. No top is signed off.

The same notes corrected a line on partition timing views: a view must be
written for each corner in a session of its own, since with several corners
loaded the fast view gets the slow clock-to-output. The flow already writes
them so, one session a corner (``views-dwe_lane`` and ``views-dwe_peak`` in
``flow/backend.mk``, and the placement views in ``flow/flow.mk``), and was
not changed.
