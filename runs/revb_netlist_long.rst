Revision B's long run on the netlists
=====================================

Until now ``revbwrap``, the revision B run that takes both ``COUNT`` fields
through their wrap (52.5 million cycles), had run on the RTL only. Here it
was simulated on revision B's routed top with the routed netlists of its
four lanes and its peak, about 76,000 cells, with ``make eco-wrap-netlist``.
The netlists came from the working build of release 1.6's layouts (commit
``c3035bb``), whose DEFs have release 1.6's SHA-256 (``621e9ae01226...``
revision B's top, ``cc8c96f061bf...`` lane, ``a2752859483c...`` peak). They
were copied into ``/var/cache/dwe/netlist_long`` before every run. The bench
is revision B's, as ``make eco-src`` writes it, and was not changed.

Speed
-----

We first timed the short run ``revb`` (175,290 cycles) in both simulators,
with the cell models that synthesis writes without delays. Verilator took
97 s to build the bench on 4 threads and 6.3 s to run it on one core
(27,800 cycles/s). The four-state simulator needed 2.4 s to start and about
20 s for the run (8,900 cycles/s). It was no faster on more threads (22.1 s
on one, 21.9 s on two, 24.6 s on four, start included). Both passed, and
Verilator passed again with its flops started at random values (seed 7).

At Verilator's speed the long run needs about half an hour, well inside
three hours, so it was run in full rather than started near the wrap
by a scan load. The four-state run would take about 100 minutes, and it was
started beside it on its own core, so that the netlists also run once from X.

Runs
----

Both long runs were started with ``nohup``, each pinned to one core
(``taskset -c 4`` and ``-c 5``), with the build folder set to
``/var/cache/dwe/netlist_long/run``::

   make eco-wrap-netlist ECO_NETLIST_DIR=/var/cache/dwe/netlist_long/run
   make eco-wrap-netlist ECO_NETLIST_DIR=/var/cache/dwe/netlist_long/run ECO_NETLIST_SIM=fourstate

The machine carried a load of 13 to 22 on 15 cores from other jobs during
the runs, so these times are longer than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Cycles
     - Time
     - Cycles/s
     - Result
   * - ``revb``
     - Verilator, random start
     - 175,290
     - 7.0 s
     - 25,203
     - pass
   * - ``revbwrap``
     - Verilator, random start
     - 52,524,220
     - 2,515 s
     - 20,884
     - pass
   * - ``revb``
     - four-state, from X
     - 175,290
     - 22.6 s with the build
     - 7,745
     - pass
   * - ``revbwrap``
     - four-state, from X
     - 52,524,220
     - 6,992.6 s
     - 7,511
     - pass

In both simulators every checkpoint came at the same cycle as in the RTL
run (``make eco-wrap-test``), and the closing line equals the RTL run's::

   revbwrap both fields near the top at cycle 21059284
   revbwrap wrap and clearing write in one cycle at offset 25
   revbwrap rst_n alone at cycle 31550560
   revbwrap rst_n with rst_reg_n at cycle 42037000
   revbwrap rst_n in traffic at cycle 52523610
   revbwrap: 42107336 ingress beats, 43581890 egress beats, 52524220 cycles, stalled 6259127 at the ingress and 29885 at the egress
   BENCH PASS

The four-state run passed the calibration sweeps with the RTL's offsets
(same cycle at 25, ``ERRORS.mismatch`` boundary at 24 for reads and writes)
in its first minute. Its first start (05:06 UTC) passed both wraps with the
clearing write at offset 25 after 44 minutes and was then ended, with no
result, when the session that had started it closed. It was started again
at 06:35 UTC on its own core, detached from any session, and passed at
08:32 UTC after 6,992.6 s, beside the release 1.7 build::

   revbwrap  fourstate  BENCH PASS   exit 0     6992.6 s  52524220 cycles   7511 cycles/s

A first Verilator start was stopped after 100 s, because Verilator held its
log lines in a buffer until the end, so no checkpoint could be seen. The
target now runs the bench with a line-buffered output.

Failing inputs
--------------

The target was run on a scratch copy of the top's netlist with the D input
of the flop of ``completed_count[15]`` tied to 0. ``revb`` passed on it, as
it never takes the field past 0x7FFF, and ``revbwrap`` failed after 1,023 s
at the first read near the top, so make exited with status 2::

   ERROR revbwrap phase 0, 21059400.4 ns, cycle 21059400: COUNT at 0xFFFF: register 04 read fffd7fff, expected fffdffff

With a lane netlist that does not exist, the target stopped before the
build::

   make[1]: *** No rule to make target '/var/cache/dwe/netlist_long/none/dwe_lane.v', needed by '/var/cache/dwe/netlist_long/missing/netlists/dwe_lane.v'.  Stop.

A run name without cases (``bad case files``) also failed, which shows the
target's summary on a run that prints no cycle count.

Not checked
-----------

No other seed of Verilator's random start was tried on the long run, and
the netlists ran without delays, so the runs say nothing about timing.
