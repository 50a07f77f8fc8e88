Output rule: the hold ends at the summary's take
===============================================

The output rule holds a tile's first final-pass beat, and a close marker, at
the ingress while an earlier tile's summary is pending. In release 1.2 the
ingress learned of the summary's take three edges late. The peak decodes the
take from registered copies of ``eg_ready`` and ``eg_valid & eg_last``,
registers it onto ``sts_done``, and the top registered that into
``summary_done``, which cleared ``output_pending`` one edge later. With
``eg_ready`` high, a one-symbol tile B whose first beat was taken at the edge
X that took tile A's summary had its first map beat taken at X+18, 18
cycles, against at most 17 required and 15 planned.

Fix
---

Revision B's RTL patch decodes the take at the top's own port pins,
``summary_take = eg_valid & eg_last & eg_ready``, and clears
``output_pending`` with it. ``summary_done`` still counts summaries into
``COUNT``. The grade, M256 and the wide derivative read the same sources, so
their tops were laid out again by the flow. Revision A keeps release 1.2's
layout and behaviour.

In revision B's metal-only change, the flag's next state is one AO32
(``_07287_``) with ``~summary_done`` on ``A2``. The script moves ``A2`` to
``~summary_take``, built in ``spare_11`` beside the east port (inverter,
NAND2, NOR2 and an INVx2 that drives the 310 um wire west), after checking
that the gate on the flag's ``D`` is that AO32. The stage reroutes 46 nets
(37 before), and ``flow/eco_diff.py`` still finds no component, pin or
frozen layer changed.

Results
-------

The testbench's ``revb`` run now ends with four phases that place B's first
beat at X, X+1, X+2 and X-2 (``eco/revb/tests.rst``):

.. list-table::
   :header-rows: 1

   * - B's first beat taken at
     - Before: B's first map beat
     - After: B's first map beat
   * - X
     - X+18 (latency 18, fails)
     - X+15 (15)
   * - X+1
     - X+18 (17)
     - X+16 (15)
   * - X+2
     - X+18 (16)
     - X+17 (15)
   * - X-2, held
     - X+18 (20, fails)
     - X+15 (17)

On the unmended patch the run stops at ``ERROR revb phase 1 ... latency 18
cycles exceeds 17``.

The new path starts at ``eg_ready``, whose budget is 500 ps. In the layout
tool's session at SS it has 194.9 ps of setup slack on revision B, and 193.7,
172.7 and 219.0 ps on the grade's, M256's and the wide derivative's tops.
The tap costs revision B's worst path elsewhere: ``eg_ready`` to the peak's
pin through the hold buffer ``input6``. The port's net now also runs to
``spare_11``, so sign-off's port driver sees 10.96 fF instead of 1.14 fF,
and the path's slack at SS went from +72.3 ps (revision A's layout, sign-off
``--only slack`` in the working build) to +32.8 ps, against the +30 ps that
revision B must keep. Flat timing across both levels (``make checks-revb``)
reads the same port group at +22.4 ps, where release 1.7 read the peak's
ports at +55.1 ps at worst; it passes.

The release 1.8 build signed off every top of revision B's function with
the change (``runs/release_1.8.rst``). Each is OPEN on its two ``tool:`` IR
rows alone, as in release 1.7, and its bench runs ``revb`` with the new
phases on the RTL and on the final netlist:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS, 1.7 and 1.8
     - Hold at FF, 1.7 and 1.8
     - Power at TT, 1.7 and 1.8
     - Placed cells, 1.7 and 1.8
   * - ``dwe_top_revb`` (``signoff-92``)
     - +72.2, +32.8 ps
     - +5.4, +5.4 ps
     - 150.28, 150.28 mW
     - 7,646, 7,646
   * - ``dwe_top_1100`` (``signoff-95``)
     - +73.5, +90.1 ps
     - +6.0, +4.5 ps
     - 161.00, 161.12 mW
     - 7,574, 7,730
   * - ``dwe_top_m256`` (``signoff-97``)
     - +64.6, +66.0 ps
     - +4.1, +4.3 ps
     - 124.81, 124.95 mW
     - 7,651, 7,785
   * - ``dwe_top_wide`` (``signoff-100``)
     - +20.0, +33.0 ps
     - +4.3, +5.5 ps
     - 147.11, 147.13 mW
     - 7,083, 7,344

The three full-mask tops were placed and routed again from a netlist with a
few more gates, so their figures move as a new layout's do. Revision B's
cells and power are unchanged, since its change only rewires spare cells.

Not done or not met
-------------------

* ``outputheld`` (``make eco-outputheld``) fails, as listed. A first beat
  taken three or four edges before X is held and reaches the east port 18 or
  19 cycles after its take, because the ingress buffer takes two beats before
  ``ig_ready`` falls.
* No run places a held close marker against a summary's take. Only the
  ``ERRORS.mismatch`` sweep of ``revb`` sees it, as a boundary that moved
  from offset 24 to 27.
* ``make eco-wrap-netlist`` ran in the working build, on the changed
  top's routed netlist with revision A's partitions: ``revb`` with its new
  phases passed in 6.6 s (177,790 cycles) and ``revbwrap`` in 2,721.1 s
  (52,523,280 cycles, 19,302 cycles/s), both in Verilator. The four-state
  simulator's long run was not repeated.
* The first working sign-off of revision B failed on ``levels`` and
  ``record`` alone, because the working build had no partition runs. Its
  power (6.90 mW) was the top's own, and so was the current of its IR solve,
  which read 0.66% and 1.32%. Taken for a change in sign-off, that reading
  had the four IR rows of revisions A and B removed from
  ``signoff/pending`` (``f302523``). The release build's sign-off of revision
  A, with its partitions' runs, read 4.80% and 6.84% again, and the rows were
  put back (``4320598``) while the build ran.
* The first start of the release build, at ``f302523``, was stopped after a
  minute. Copying in the lock restored revision B's locked ``tb.patch``, which
  the output rule's phases had been added to, so they moved to a patch of
  their own.
