Partition budgets
=================

Every partition port of Namangan-DWE is registered at both ends: a top bus
station flop on one side, a flop right at the partition edge on the other. A
port path therefore holds one clock-to-output, the wire between the two
levels, a port buffer and one setup time, and the 1,000 ps period is shared
out between the level that owns the wire and the level that owns the
register. The constraints are in ``constraints/`` (one file per level, both
modes), and this page derives their numbers. The top's own port budgets are
locked by the specification and are not repeated here.

The four lane instances share one constraint set, so every lane budget is
set by the lane that lies farthest from the other end of its ports. The peak
has a set of its own.

Floorplan assumptions
---------------------

We work from the first floorplan, with the die at about 378 x 252 um and x
counted from the west edge:

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - west strip (ingress, sequencer, aiding table)
     - 0 to 30
     - 0 to 252
   * - ``u_lane0`` and ``u_lane2``
     - 36 to 176
     - 4 to 120 and 132 to 248
   * - ``u_lane1`` and ``u_lane3``
     - 188 to 328
     - 4 to 120 and 132 to 248
   * - bus spine
     - 30 to 340
     - 120 to 132
   * - ``u_peak``
     - 340 to 374
     - 0 to 252

Lane pins face the spine. We assume the ``cell_*`` pins sit in the west half
of the lane's spine edge and the ``res_*`` pins in the east half, so that the
near lanes are short on both sides. The west bus stations sit at the west end
of the spine and the east bus stations next to the peak. The sequencer and
the core reset register stay in the west strip.

Figures
-------

All figures are at the slow corner (SS, 0.63 V, 100 C, LVT) and were read
with the timer on a buffered test chain with the platform's signal wire
(32 ohm and 0.17 fF per um):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - flop clock-to-output (DFFHQNx2 into a repeater)
     - 60 ps
   * - repeated wire (BUFx4 to BUFx6f every 100 um)
     - 0.8 ps/um
   * - flop setup
     - 20 ps
   * - port buffer
     - 25 ps
   * - allowance for the two levels' mean clock arrivals to differ
     - 30 ps
   * - late derate on cells and wires
     - 5%
   * - setup uncertainty
     - 30 ps

Inside a partition an input needs a port buffer, a few um of wire and the
flop's setup, about 70 ps with derate. An output needs the flop's
clock-to-output, the port buffer and a few um of wire, about 95 ps.

Outside, an input needs the station's clock-to-output plus the wire, derated,
plus the skew allowance. An output needs the wire plus the station's setup,
derated, plus the allowance. For example, the lane inputs come from the west
stations to the pins of ``u_lane1`` and ``u_lane3``, about 230 um away with
the detour round the pins, which gives (60 + 0.8 x 230) x 1.05 + 30 = 286 ps.

Whatever the period leaves after the uncertainty and both needs is split
evenly between the two sides, and the budget (the port delay) is the outside
need plus half of that spare, rounded down to 10 ps. For the lane inputs the
spare is 1,000 - 30 - 286 - 70 = 614 ps, so the budget is 286 + 307 = 593 ps,
and we write 590 ps.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Far end
     - Wire (um)
     - Outside (ps)
     - Inside (ps)
     - Budget (ps)
   * - lane
     - ``cell_*``, ``rst_n`` in
     - west station to ``u_lane1`` and ``u_lane3``
     - 230
     - 286
     - 70
     - 590
   * - lane
     - ``res_*`` out
     - ``u_lane0`` and ``u_lane2`` to the east station
     - 225
     - 240
     - 95
     - 550
   * - peak
     - ``res_*`` in
     - east station to the peak's spine pins
     - 60
     - 143
     - 70
     - 520
   * - peak
     - ``ctl_*``, ``rst_n`` in
     - sequencer and reset register in the west strip
     - 370
     - 404
     - 70
     - 650
   * - peak
     - ``sts_*`` out
     - to the sequencer in the west strip
     - 370
     - 362
     - 95
     - 610
   * - peak
     - ``eg_ready`` in, ``eg_*`` out
     - the top's east ports
     - 10
     - 565
     - 70, 95
     - 570

The egress ports are the exception to the even split. Their outside share is
fixed by the specification's 500 ps at the top's east edge, to which we add
the top's port buffer and about 10 um of wire (35 ps with derate) and the 30
ps allowance, rounded up to 570 ps. The peak keeps 400 ps for its side.

Every ``-min`` port delay is 0. Each level then repairs hold as if the other
side took no time at all, which costs a few hold buffers at the partition
inputs and leaves no hold budget to argue about.

The scan ports get half a period on each side of a partition (500 ps in
``func``, 5,000 ps in ``shift``) and 40% of the period at the top's south
edge. ``scan_en`` is held by case analysis in both sign-off modes, so its
delay only counts in the layout flow, which leaves it free.

Clock latency at the partition pins
-----------------------------------

The top's tree starts at the die centre, fed from the ``clk`` port on the
north edge. To a lane clock pin in the middle of its spine edge that is about
126 um down and 85 um across, and to the peak's pin near the spine about 126
um and 151 um. On M5 with large clock buffers, at about 0.5 ps/um and one
input buffer, this gives the assumed source latencies of the constraints:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock wire (um)
     - Latency at the ``clk`` pin (ps)
   * - lane (all four)
     - 210
     - 120
   * - peak
     - 277
     - 150

The top must deliver these latencies, and it must clock its bus stations
close to the mean arrival at the partition registers behind them (the pin
latency plus the partition's own tree), within the 30 ps allowance above.

Drivers and loads
-----------------

Partition inputs are driven by a ``BUFx2_ASAP7_75t_L``, which stands for the
top's last repeater. Partition outputs see 10 fF, the top's first repeater
within about 50 um of the pin (50 x 0.17 + 1.3 fF). The peak's egress outputs
see the top's 5 fF, as they reach the die edge through one port buffer.

Modes and the layout flow
-------------------------

Each file in ``constraints/`` serves both modes. It takes the mode from
``SIGNOFF_MODE`` when sign-off reads it, else from the environment variable
``SDC_MODE`` (``func`` by default). ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift``. The layout flow sets ``SDC_FREE_SCAN_EN`` to leave it
free, so that repair sees the shift paths too. After the clock tree is
built, the flow sets ``::clock_tree_built`` to 1 and reads the file again, so
that every port delay counts from the register nearest the mean clock
arrival.
