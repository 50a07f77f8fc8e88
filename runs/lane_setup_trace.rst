Lane setup between releases 1.1 and 1.2
=======================================

At the slow corner (SS) the lane's sign-off setup slack fell from +82.5 ps in
release 1.1 (``signoff-39``) to +52.8 ps in release 1.2 (``signoff-42``).
This record traces where the 29.7 ps went. It also estimates what a fix
would gain. Nothing was changed: no flow file, no build and no layout.

Cause
-----

The time was lost in the data path. The clocks did not cause it. In both
releases the worst paths are the same adder, from ``u_sums.cand`` to
``u_magnitude.metric`` (launch on stage gate 6's tree, capture on gate 7's).
The release 1.2 note says the worst path is "now" this adder and "not an SRAM
path". That is not right: ``signoff-39`` already had
``u_sums.cand[223]`` to ``u_magnitude.metric[110]`` as its worst path. The
worst *bit* did change. Release 1.2's worst path, ``u_sums.cand[534]`` to
``u_magnitude.metric[255]``, had 105.8 ps in release 1.1 (in the flow's own
timing session) and has 47.8 ps now. Release 1.1's worst endpoint,
``metric[110]``, has 88.7 ps in ``signoff-42``.

On the adder, cells that were SLVT in release 1.1 are LVT in release 1.2.
The netlist, the placement and the cells' sizes on the path are otherwise
the same. On the new worst path the data path grew by 61.6 ps: eight gates
went from ``_SL`` to ``_L`` (for example ``_19498_`` AO32x1, 41.7 to
49.8 ps), and the launch flop's ``QN`` load grew from 4.5 to 8.2 fF. The
clocks of the same registers moved by less than 5 ps, and in the direction
that helps setup. In sign-off's clock arrivals, the ``u_sums.cand`` flops
come 3.1 ps earlier (median; at most 4.7 ps) and the ``u_magnitude.metric``
flops 0.2 ps earlier. The
launch-to-capture skew of about -45 ps, with gate 6's tree later than
gate 7's, was there in both releases. It does not explain the change.

Over the lane, SLVT cells fell from 2,087 to 1,359. On the paths under
100 ps in release 1.2, 118 of the 470 combinational cells went from SLVT in
release 1.1 to LVT. Only one went the other way. The loss comes from the
timing repair after the clock tree. Both builds place the same design
(identical ``3_place.odb``, 1,424 SLVT cells). After the tree, release 1.1
had 2,116 SLVT cells and release 1.2 had 1,501.

The two repairs start from different points. Release 1.1's repair began at
-16.6 ps (1 end failing). Release 1.2's began at -56.0 ps (10 ends, TNS
-182.6). Trial runs from release 1.2's placement (below) tested what sets
that starting point and what happens after it:

- **The lane's scan restitch sets the starting point.** Without the
  restitch, the repair starts at -16.6 ps and leaves 2,088 SLVT cells after
  the tree. Feeding the record banks as in release 1.1
  (``SRAM_CLOCK_LEAD`` 2) still starts at -56.0 ps. Repairing setup and
  hold in one call after the tree, as in release 1.1, gives release 1.2's
  result exactly (1,550 cells resized, 831 Vt swaps, 1,501 SLVT).
- **Removing the restitch does not give the slack back.** In that trial, the
  setup-only repair on the global routes had no end failing (+15.2 ps). It
  resized 1,977 cells for area and swapped 819 SLVT cells back to LVT. The
  routed lane then read +24.2 ps, worse than release 1.2.
- **Going back to the stock global-route repair does not help either.** On
  release 1.2's tree, the stock step's combined repair sized exactly as
  ``flow/grt_repair.tcl`` does (559 cells, 290 Vt swaps). Its extra hold
  padding left +40.2 ps.

So the cause is this: the router's timing repair left the
adder cone with fewer SLVT cells. The scan restitch changed the state that
the repair after the tree starts from, and the repair responded by keeping
fewer SLVT cells. No setting in the flow holds the cone's threshold choice.
Either repair gives slack above its own aim back for area. So the result
follows the starting state rather than any single flow change.

Fix and what it would gain
--------------------------

Put the LVT cells on the near-critical adder cone back to SLVT: 166 gates
and 7 launch flops, each of them LVT and on a release 1.2 path under 100 ps.
125 of them were SLVT in release 1.1. The change keeps each cell's
footprint, so placement and routing stay as they are. It does change the
threshold-implant layers, which are base layers, so it is for a later
full-mask release and was not applied.

Measured in memory on the routed release 1.2 lane (flow session, parasitics
from ``6_final.spef``):

- worst setup at SS goes from 43.2 to 77.4 ps (+34.2 ps);
- endpoints under 100 ps go from 55 to 17;
- worst hold over SS and FF stays at 6.7 ps.

Swapping only the 118 gates that were SLVT in release 1.1 gives +13.2 ps
(56.4 ps). The session reads 7 to 10 ps under sign-off on these layouts
(75.3 against +82.5, 43.2 against +52.8). So sign-off would be expected back
near +80 ps, but that was not run. For the next full-mask build, the flow
should make such a choice stick: for example, an SLVT step on the cone after
the last setup repair, or a setup margin that the repair may not trade for
area. Neither was tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func``)
     - Release 1.1
     - Release 1.2
   * - Sign-off setup slack
     - +82.5 ps
     - +52.8 ps
   * - Worst path (sign-off)
     - ``u_sums.cand[223]`` to ``u_magnitude.metric[110]``
     - ``u_sums.cand[534]`` to ``u_magnitude.metric[255]``
   * - Launch clock / capture clock (sign-off, late)
     - 436.3 / 1390.3 ps
     - 428.7 / 1386.6 ps
   * - CRPR / setup time (sign-off)
     - 4.3 / 27.4 ps
     - 4.3 / 25.4 ps
   * - Data path, launch CLK to D (sign-off)
     - 818.4 ps
     - 854.0 ps
   * - Same path ``cand[534]`` to ``metric[255]`` (flow session)
     - 105.8 ps, data 798.0 ps
     - 47.8 ps, data 859.6 ps
   * - Endpoints under 100 ps (sign-off / flow session)
     - 10 / 18
     - 39 / 55
   * - Endpoints under 150 ps (sign-off)
     - 114
     - 372
   * - SLVT cells: placed / after tree / after GRT / final
     - 1,424 / 2,116 / 2,087 / 2,087
     - 1,424 / 1,501 / 1,359 / 1,359
   * - Repair after the tree: start, cells resized (Vt swaps)
     - -16.6 ps, 1,970 (1,108)
     - -56.0 ps, 1,550 (831)
   * - Repair on global routes: start to end (estimate), resized (Vt)
     - +16.0 to +70.5 ps, 1,298 (571)
     - +3.1 to +33.4 ps, 559 (290)

From the reports
----------------

Sign-off's SS setup report, release 1.1
(``dwe_lane/timing/func/SS/setup.rpt`` of ``signoff-39``)::

  Startpoint: u_sums.cand[223]$_DFF_P_
  Endpoint: u_magnitude.metric[110]$_DFF_P_
                      0.0259    0.0012    0.4363 ^ u_sums.cand[223]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       2    1.1603    0.0189    0.0357    0.5769 v _20150_/Y (AO32x1_ASAP7_75t_SL)
                      0.0216    0.0006    1.3903 ^ u_magnitude.metric[110]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                          0.0825   slack (MET)

Release 1.2 (the same report of ``signoff-42``)::

  Startpoint: u_sums.cand[534]$_DFF_P_
  Endpoint: u_magnitude.metric[255]$_DFF_P_
                      0.0291    0.0026    0.4287 ^ u_sums.cand[534]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       5    7.7714    0.0660    0.0930    0.5218 ^ u_sums.cand[534]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       3    1.7190    0.0250    0.0495    0.5969 v _19498_/Y (AO32x1_ASAP7_75t_L)
                      0.0216    0.0006    1.3866 ^ u_magnitude.metric[255]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          0.0528   slack (MET)

The same gate on the same path in the flow session, release 1.1 against
1.2::

  3    1.7695   24.2223   41.7298  588.8379 v _19498_/Y (AO32x1_ASAP7_75t_SL)
  3    1.7592   25.4424   49.8234  599.5200 v _19498_/Y (AO32x1_ASAP7_75t_L)

The repair after the tree (``4_1_cts.log``) starts at -16.6 ps with one
end failing in release 1.1, and at -56.0 ps with ten ends failing (TNS
-182.6 ps) in release 1.2. It resizes 1,970 cells (1,108 threshold swaps)
and 1,550 cells (831) respectively.

How the figures were made
-------------------------

- **Builds.** Release 1.2 is the fresh clone of ``c369016`` that made
  ``signoff-42`` to ``-44``. Release 1.1 is the fresh clone of ``9427057``
  that made ``signoff-39`` to ``-41``; its lane DEF has the SHA-256 that
  ``runs/release_1.1.rst`` names (``fbdd8a57d130...``), so no new build was
  made. Both lanes share ``1_2_yosys.v``, ``3_place.def`` and
  ``3_place.odb``; they first differ at ``4_1_cts.odb``.
- **Sign-off figures** (+82.5, +52.8, the paths, latencies, per-endpoint
  slacks and cell lists) come from the sign-off folders of those runs
  (``dwe_lane/timing/func/SS/setup.rpt`` and ``sta.tsv``). Sign-off was not
  run again.
- **Flow-session figures** come from timing sessions of the layout tool in
  each clone's flow environment, at the slow corner, on ``6_final.odb``,
  ``6_final.sdc`` and ``6_final.spef`` with propagated clocks. The hold
  check of the fix loaded both corners. The threshold swaps were made in
  memory only. SLVT counts by stage come from each stage's database, without
  tap and filler cells.
- **Trials.** Each trial copied release 1.2's lane work folder and ran the
  flow's tree or finishing stage on 4 threads, with the cell list and tree
  settings that the project's make passes. Changes were given only on the
  command line or in scratch hooks:

  - A (control) reproduced release 1.2's ``4_1_cts.odb`` (``f146b35b...``)
    and ``6_final.def`` (``cc8c96f061bf...``) byte for byte.
  - B: one combined repair after the tree.
  - C: record banks fed as in release 1.1 (``SRAM_CLOCK_LEAD`` 2).
  - D: no restitch (``POST_CTS_TCL`` set to ``flow/sram_clock_attach.tcl``),
    run to the end.
  - E: the stock global-route repair (``SKIP_INCREMENTAL_REPAIR=0``, no
    ``POST_GLOBAL_ROUTE_TCL``), run from A's tree to the end.

What was not checked
--------------------

- Sign-off was not run on any trial or on the swapped lane. The fix's gain
  comes from the flow session, which reads 7 to 10 ps under sign-off here.
- The fix was checked only at SS (setup) and FF (hold), in ``func`` mode,
  with the parasitics already extracted. TT, ``shift`` mode, leakage and
  power (SLVT leaks more), IR drop, the hand-off views and the flat timing
  through the top were not checked.
- No trial combined a change to the restitch with the repair settings, and
  no setup margin was tried. Why the router's sizing keeps fewer SLVT cells from
  a worse starting point is read from its logs, not from its source.
- The path of ``u_magnitude.metric[15]`` before the repair after the tree
  (where the restitch costs 39.4 ps) was not reported. Release 1.2 runs the
  repair after the restitch, in the same step, so no database before the
  repair is kept.
- The peak and the top, whose SS setup also moved (peak +52.7 to +77.6,
  top +73.7 to +72.3 ps), were not traced.
