Start of a tile queued while no tile ran: probe simulations after release 1.8
=============================================================================

The interface's "Ingress" and "Output rule" and the plan's "Pipeline and
latency" give the start of a tile that the host writes to ``TILE`` while no
tile runs. This record gives the simulations that those figures come from.

What ran
--------

A probe bench outside the repository drove ``dwe_top`` in the simulator,
with the testbench's SRAM and clock-gate models, on 28 December 2026 between
04:20 and 04:35 UTC. The RTL was that of commit ``8657d03``, the same as
release 1.8's: revision A (``rtl/``), revision B (``make eco-src``) and the
derivative M256 (``make m256-src``). The grade and the wide derivative are
built from revision B's sources and were not simulated apart. The bench is
not part of the repository, so these figures cannot be rebuilt from it, and
no test of the project places such a tile.

Edges are rising edges of ``clk``. ``E`` is the first edge at which
``ig_ready`` is high for the new tile Q, ``X`` the edge that takes the
previous tile's summary at the east port. ``eg_ready`` is high unless a case
holds it low until ``X``. "Held" counts the beats that waited in the ingress
buffer when Q was written: none (the previous tile completed long before, or
none ran since reset), one (taken after the last beat of a tile with no next
tile queued, or a failed tile's mismatching beat with nothing after it), or
two (a failed tile's mismatching beat and one more).

Directed cases
--------------

Revision B; revision A and M256 gave the same figures except where a row
says. The latency is from a beat's take at the west port to its map beat's
take at the east port.

.. list-table::
   :header-rows: 1

   * - Q
     - Held
     - Source offers Q's beats
     - ``ig_ready`` low after ``E``
     - Latency
   * - one symbol
     - none
     - from before the write
     - ``E+2``, ``E+3``
     - beats taken at ``E`` and ``E+1``: 17; from beat 2 on: 15
   * - one symbol
     - none
     - from ``E+1``
     - ``E+3``
     - beats 0 and 1: 16; then 15
   * - one symbol
     - none
     - from ``E+2`` or ``E+3`` or ``E+4``
     - none
     - 15
   * - two symbols
     - none, or one, or two
     - from before the write
     - as with one symbol
     - final pass: 15
   * - one symbol
     - one
     - from before the write
     - ``E+1`` to ``E+3``
     - the beat taken at ``E``: 18; then 15
   * - one symbol
     - one
     - from ``E+1``, ``E+2``, ``E+3``
     - ``E+2`` and ``E+3``, ``E+3``, none
     - the first beat taken after ``E``: 17, 16, 15
   * - one symbol
     - two
     - from before the write, or from ``E+1`` or ``E+2``
     - none
     - the held beats' map beats at ``E+13`` and ``E+14``; every beat taken
       at ``E`` or later: 15
   * - one symbol, previous summary pending
     - none
     - from before the write; ``X`` = ``E+1``, ``E+2``, ``E+3``, ``E+4``
     - ``E+2`` to the later of ``E+3`` and ``X+1``
     - first map beat at ``E+17``, ``E+17``, ``E+18``, ``E+19``: the later
       of ``X+15`` and ``E+17``. Revision A: ``X+18`` in each
   * - one symbol, previous summary pending
     - one
     - from before the write; ``X`` = ``E+1`` to ``E+5``
     - ``E+1`` to the later of ``E+3`` and ``X+1``
     - the held beat's map beat at the later of ``X+15`` and ``E+17``, the
       beat taken at ``E`` one edge later (18 to 21). Revision A: ``X+18``
   * - one symbol, previous summary pending at the write
     - two
     - from before the write; ``X`` before ``E``
     - none
     - ``E`` is ``X+2`` or later (``X+5`` in revision A); beats taken at
       ``E`` or later: 15

Random cases
------------

600 seeds on each of revisions A and B and M256. Each drew the number of
held beats (0 to 2; with one, whether the previous tile completed or
failed), one or two symbols, whether the previous tile's summary was still
pending (taken 1 to 8 edges after ``E``, or 1 to 60 edges after the write),
when the source starts offering (before the write, or from ``E+1`` to
``E+4``), and gaps before the final pass's first 12 beats. A predictor
checked every final-pass map beat's take edge, and in one-symbol tiles
``ig_ready`` at the 41 edges from ``E``, against this rule:

* the final pass's first beat leaves the ingress at the latest of ``E+3``,
  the edge after ``X`` (``X+4`` in revision A) and the edge after its own
  take; with two beats held, at ``E-1``;
* every later beat leaves at the later of the edge after the previous
  beat's and the edge after its own take;
* a map beat is taken 14 edges after its beat leaves the ingress;
* ``ig_ready`` is high at an edge from ``E`` on when fewer than two beats
  were in the buffer after the edge before.

.. list-table::
   :header-rows: 1

   * - Rule given to the predictor
     - Runs
     - Cases that differ
   * - as above
     - revision B, M256, revision A (``X+4``)
     - 0 of 600 each
   * - first beat from ``E+2``
     - revision B
     - 127 of 600
   * - revision A's ``X+4``
     - revision B
     - 123 of 600
   * - revision B's edge after ``X``
     - revision A
     - 123 of 600

The largest latency of a final-pass beat taken at or after both ``E`` and
``X`` was 17 with none held, 18 with one held and 15 with two held, on
revision B and M256; on revision A it was 19, from its later hold.
