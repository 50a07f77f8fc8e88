Release 1.0
===========

Release 1.0 of Namangan-DWE is commit ``ab1293d``. It was built in a fresh
clone with ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, the flow's
pinned count, which signed off the three levels as ``signoff-36`` to
``signoff-38`` and ran the project's checks on the same layouts. Then
``signoff run signoff/LEVEL.toml --release`` ran for each level as
``release-01`` to ``release-03``, and ``make handoff`` collected the
hand-off. Figures and excerpts are in ``runs/release_1.0.rst`` and
``runs/excerpts``. Commits after ``ab1293d`` change only documents, run
records, the pending list, the CI install step and project checks that
``make signoff`` does not run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS (``signoff-36``)
     - SIGNOFF PASS (``release-01``)
   * - ``dwe_peak``
     - SIGNOFF PASS (``signoff-37``)
     - SIGNOFF PASS (``release-02``)
   * - ``dwe_top``
     - SIGNOFF OPEN on ``ir`` (``signoff-38``)
     - SIGNOFF FAIL on ``ir`` alone (``release-03``): a release allows no
       open item, so the two ``tool:`` rows fail there. Every other check
       passed (28), ``record`` and ``levels`` among them.

The hand-off is described in ``doc/handoff.rst``. The committed views
(``handoff/``) are the partitions' LEF, their Liberty models at SS, TT and
FF, and their constraints in written form for both modes, and sign-off's
``rebuilt`` check holds them equal to the views that the release build
made. ``handoff/manifest.txt`` lists every hand-off file with its checksum.

Closed
------

* The peak was floorplanned again from its data flow and routes with no
  global-route overflow on 8 and 4 threads (``runs/peak_floorplan.rst``).
* The peak's ``eg_ready`` no longer drives a clock gate's enable, and the
  peak passes sign-off with +52.7 ps of setup at SS.
* The top's clock reaches the partition pins at their assumed latency at SS,
  within 7.5 ps, the lanes 7.3 ps apart (``runs/top_clock_latency.rst``).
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
       M5 pins. Spread over the pins, the top's drop is 1.53% at worst, and
       1.55% with a partition's own drop added, against the 3% rail budget
       (``make check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 104.4 to 110.1 ps, the peak's 135.5 ps, against 185 and
       225 ps
     - One assumed latency can be met at one corner only. Port budgets count
       from the mean clock arrival at each corner, so the FF figure moves
       no budget.
   * - ``flat-timing:hold/func``
     - -5.5 ps at FF, -6.8 ps at SS, three top input-port endpoints
     - The flat run resolves the top's port budgets against the mean clock
       arrival over the whole chip, 23 ps earlier at FF than the top's own
       registers. The top's own sign-off passes the same ports.

``make handoff`` also stops on the top's written constraints, which time
4.05 ps off their source form at SS against a 3 ps tolerance
(``handoff-compare:dwe_top``). The top's written form is not a committed
view. The lane's and the peak's, which are, agree within 1.04 and 1.51 ps.

The chip holds 90,150 placed cells against the plan's estimate of about
116,000, with the lane at ``STATES`` = 8, the largest legal value. Seven
mutant survivors stay listed with their arguments (``tb/README.rst``). The
SRAMs are timed by typical-only views derated by 10%, so every slack through
them is an estimate.
