Placed checks and the scan_en and reset constraints
===================================================

Run ``place-11`` placed all three levels in ``build/ci_flow`` (lane and peak
at commit ``2b66abd``, their views from those placements, then the top), and
``make timer-check-LEVEL`` read each placed database in the timer. The top
figures rest on the placed views and the typical-only SRAM view, so they are
estimates.

scan_en in the flow
-------------------

The flow leaves ``scan_en`` free, and the first top placement (``place-08``)
failed setup by 34 ps on ``scan_en`` paths that sign-off never times at
1 GHz, because the port has 400 ps at the top and the partitions keep half
the period for themselves. We now give ``scan_en`` paths five cycles for
setup in the flow mode alone, with hold kept on the launch edge. In shift
mode the enable has at least 5 ns after its budget, so the flow's bound
(5 ns less the port's func budget) stays tighter than sign-off's. Sign-off
still holds ``scan_en`` by case analysis in both modes, and its early run
passes ``sdc``, ``constrained`` and ``exceptions`` at every level.

Top resets
----------

The timer check of the top then showed what sign-off's early run, without
Liberty for the partitions, had not::

  Warning: There are 2 input ports missing set_input_delay.
    rst_n
    rst_reg_n
  Warning: There are 3 unconstrained endpoints.
    u_reset_ctrl.u_core_sync.stage1$_DFF_P_/D

The 1 ns ``set_max_delay`` from each reset port had no launching clock, so
it bound nothing. A zero input delay on each port's own clock fixed it. The
worst reset path, ``rst_reg_n`` to ``u_port_seen_sync.stage1``, arrives at
471 ps against 959 ps, and the check of the top then passed its endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - WNS without scan_en (ps)
     - Hold (ps)
     - Unconstrained ends at the top
   * - ``place-09`` (before)
     - 23.6
     - 143.2
     - 14.9
     - not checked
   * - ``place-11`` (after)
     - 83.7
     - 132.8
     - 15.3
     - 0

``place-11`` also has the flow's own wire values (``flow/set_rc.tcl``),
which accounts for the change in slack without ``scan_en``. The worst path of
``place-11`` is ``scan_en`` into ``clk_reg`` registers of
the register front end, which falls under the 1 ns bound between the two
clocks rather than the five cycles.

Still open
----------

The top's macro check fails. The core is 232.272 um high, 860.27 rows, so
its last row ends at 234.36 um while lanes 2 and 3 and the aiding table
reach 234.432 um, 72 nm past it. The top is not yet part of CI, which places
only the lane.
