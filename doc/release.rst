Release 1.3
===========

Release 1.3 of Namangan-DWE is commit ``d2dd86f``. It holds two revisions of
the top. Revision A is release 1.2 (``c369016``), rebuilt byte for byte.
Revision B is a metal-only change of revision A's routed top, made with the
top's spare cells: ``ID`` reads 0x44574532, and ``ERRORS`` bit 2
(``wrapped``) is set when either ``COUNT`` field wraps
(``doc/interface.rst``, "Revisions"). Only the top's metal masks, M1 to M7
and the vias between them, differ between the revisions; the partitions,
the cells, the fill, the pins and the grid are the same.

The release was built in a fresh clone with ``make signoff
SIGNOFF_FLAGS=--record`` on 8 threads, the flow's pinned count. That built
revision A from synthesis to GDS, made revision B from it
(``make eco-dwe_top``), signed off all four configurations as ``signoff-45``
to ``signoff-48``, ran the project's checks on both tops' layouts (``make
checks``, ``make checks-revb``) and the long revision B run (``make
eco-wrap-test``). Then ``signoff run signoff/NAME.toml --release`` ran for
each configuration as ``release-10`` to ``release-13``, and ``make
handoff`` collected both revisions. Figures and excerpts are in
``runs/release_1.3.rst``, ``runs/eco_revb.rst`` and ``runs/excerpts``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - ``--release``
   * - ``dwe_lane``
     - SIGNOFF PASS (``signoff-45``)
     - SIGNOFF PASS (``release-10``)
   * - ``dwe_peak``
     - SIGNOFF PASS (``signoff-46``)
     - SIGNOFF PASS (``release-11``)
   * - ``dwe_top``, revision A
     - SIGNOFF OPEN on ``ir`` alone (``signoff-47``)
     - SIGNOFF FAIL on ``ir`` alone (``release-12``)
   * - ``dwe_top_revb``, revision B
     - SIGNOFF OPEN on ``ir`` alone (``signoff-48``)
     - SIGNOFF FAIL on ``ir`` alone (``release-13``)

**Neither top is signed off**, and so neither is the chip: only SIGNOFF
PASS counts. Both tops' sign-off stays OPEN on the IR-drop check, which
reads 4.80% (VDD) and 6.84% (VSS) at ``u_peak`` against 2% because it draws
each partition's current from one row of its M5 pins. A release allows no
open item, so the same two rows fail the ``--release`` runs. The project's
own check spreads that current over the pins and reads at most 1.64% on
either revision (``make check-partition-ir``); it stands in and does not
sign off.

The hand-off is described in ``doc/handoff.rst``, which also lists what
integration sees change between the revisions: ``ID``, ``ERRORS.wrapped``,
and the top's scan chain 21, which holds the new flop (288 flops, no longer
inverted end to end). ``handoff/manifest.txt`` lists every hand-off file of
both revisions with its checksum and names the runs of this build.

Closed
------

* Revision B is a metal-only change: sign-off's ``frozen`` check passes
  against revision A's routed top with no cell added, removed, resized or
  moved, the ports, pins, pin order, outline and clock tree kept (the new
  flop allowed as one more sink of a leaf) and M8, V8 and M9 unchanged.
* Revision B equals its own RTL: ``equiv`` against the patched RTL's
  synthesis and ``rtl`` against the patched RTL pass.
* Revision B keeps every figure of revision A: setup at SS +72.2 ps (at
  least +30 ps asked), hold at FF +5.4 ps, flat timing in both modes at SS
  and FF, the partition clock pins at SS, power, scan and the hand-off's
  written constraints.
* The new behaviour is tested from the interface document: the short run in
  sign-off's bench and the long run (``make eco-wrap-test``), which counts
  both fields through their wrap (``eco/revb/tests.rst``).
* The cause of the lane's setup loss between releases 1.1 and 1.2 is named
  (``runs/lane_setup_trace.rst``).

Open
----

Each row of ``signoff/pending`` stays open with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - ``dwe_top:ir:drop/VDD`` and ``drop/VSS``, and the same rows of
       ``dwe_top_revb``
     - 4.80% and 6.84% at ``u_peak`` against 2%, on both revisions
     - ``tool:`` sign-off draws each partition's current from one row of its
       M5 pins; sign-off 1.6d reads the same as on releases 1.1 and 1.2.
       Spread over the pins, the top's drop is 1.64% at worst, and 1.54%
       with a partition's own drop added, against the 3% rail budget
       (``make check-partition-ir``).
   * - ``check-clocks:FF``
     - lane pins 105.7 to 111.9 ps, the peak's 139.3 ps, against 185 and
       225 ps
     - One assumed latency can be met at one corner only, since every
       buffer's delay scales with the corner. Port budgets count from the
       mean clock arrival at each corner, so the FF figure moves no budget,
       and flat timing passes at FF.

The chip holds 76,031 placed cells against the plan's estimate of about
116,000, with the lane at ``STATES`` = 8, the largest legal value. The
mutant survivors of revision A stay listed with their arguments
(``tb/README.rst``); sign-off drew no mutant in revision B's new logic, and
seven hand-made ones were all caught by the long run. The long run was not
simulated on a netlist, since it takes 52 million cycles; the short one is,
in sign-off's netlist check. The lane's setup fix would change base layers
and waits for a full-mask release. The SRAMs are timed by typical-only
views derated by 10%, so every slack through them is an estimate.
