Release 1.1
===========

Release 1.1 of Namangan-DWE is commit ``9427057``. It was built in a fresh
clone with ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's
pinned count, which signed off the three levels as ``signoff-39`` to
``signoff-41`` and ran the project's checks on the same layouts. Then
``signoff run signoff/LEVEL.toml --release`` ran for each level as
``release-04`` to ``release-06``, and ``make handoff`` collected the
hand-off. Figures and excerpts are in ``runs/release_1.1.rst`` and
``runs/excerpts``. Commits after ``9427057`` change only documents, run
records, the pending list, the cell count's naming rule, which ``make
signoff`` does not run, and ``make flat-timing``, which now also reports
the top's own port groups; it was run again on the release layouts and
repeated every earlier figure (``runs/release_1.1.rst``).

Release 1.1 follows release 1.0 (``ab1293d``, ``runs/release_1.0.rst``).
The lane and the peak are the same layouts byte for byte. The top's flow
gives the inputs that its own registers capture 30 ps of hold to spare, so
that flat timing passes (``doc/budgets.rst``), and the hand-off writes the
constraints one file a mode and corner (``doc/handoff.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS (``signoff-39``)
     - SIGNOFF PASS (``release-04``)
   * - ``dwe_peak``
     - SIGNOFF PASS (``signoff-40``)
     - SIGNOFF PASS (``release-05``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` (``signoff-41``)
     - SIGNOFF FAIL on ``ir`` alone (``release-06``): a release allows no
       open item, so the two ``tool:`` rows fail there. Every other check
       passed (28), ``record`` and ``levels`` among them.

The hand-off is described in ``doc/handoff.rst``. The committed views
(``handoff/``) are the partitions' LEF, their Liberty models at SS, TT and
FF, and their constraints in written form for both modes at the three
corners, and sign-off's ``rebuilt`` check holds them equal to the views
that the release build made. ``handoff/manifest.txt`` lists every hand-off
file with its checksum.

Closed
------

* Flat timing across both levels passes in both modes at SS and FF, at
  every partition port group and over the whole design (+72.9 ps setup at
  SS, +5.6 ps hold at FF).
* The written constraints of every level time as their source forms
  (``make handoff``).
* The peak was floorplanned again from its data flow and routes with no
  global-route overflow on 8 and 4 threads (``runs/peak_floorplan.rst``).
* The peak's ``eg_ready`` no longer drives a clock gate's enable, and the
  peak passes sign-off with +52.7 ps of setup at SS.
* The top's clock reaches the partition pins at their assumed latency at SS,
  within 6.4 ps, the lanes 4.8 ps apart (``runs/top_clock_latency.rst``).
* Every level holds about 1% spare cells (``runs/spares.rst``).
* A register request raised inside a register-port reset is abandoned as
  the interface asks (``d626507``).
* Three mutant survivors are proved unobservable under the interface's
  rules (``tb/README.rst``).

Open
----

Each row of ``signoff/pending`` stays open with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - ``dwe_top:ir:drop/VDD`` and ``drop/VSS``
     - 4.82% and 6.87% at ``u_peak`` against 2%
     - ``tool:`` sign-off draws each partition's current from one row of its
       M5 pins; sign-off 1.6d reads the same. Spread over the pins, the
       top's drop is 1.53% at worst, and 1.55% with a partition's own drop
       added, against the 3% rail budget (``make check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 104.3 to 109.2 ps, the peak's 135.5 ps, against 185 and
       225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

The chip holds 90,910 placed cells against the plan's estimate of about
116,000, with the lane at ``STATES`` = 8, the largest legal value. Seven
mutant survivors stay listed with their arguments (``tb/README.rst``). The
SRAMs are timed by typical-only views derated by 10%, so every slack through
them is an estimate.
