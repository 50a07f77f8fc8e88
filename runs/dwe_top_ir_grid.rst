Top IR drop: the grid and the one-row partition current
=======================================================

The top's first sign-off runs failed ``ir`` on both rails, always at the
middle of ``u_peak``: 8.6% (59.9 mV) on VDD and 11.6% (81.4 mV) on VSS,
against the top's 2%. This round looked at where the drop accrues, changed
the grid three times, and then measured the drop with the partitions'
current spread over their pins.

Where the drop accrues
----------------------

Sign-off solves the grid in OpenROAD, which ties a hardened block to the
grid at one node. For a partition that node joins the M5 pin straps where
they cross the partition's centre row (y = 118.26 um for the peak, 57.24 and
179.352 um for the lanes), so the peak's 18.8 mW (26.9 mA) leaves its six
VDD straps at six points, about 4.5 mA each. In ``ir/VDD.current.csv`` of
``signoff-25`` each of those straps carries its share 3.5 um down to the
stack on the M8 strap at y = 114.76 um and 7 um up to the one at 125.56 um::

  M5,328.8120,114.7600,M5,328.8120,118.2600,3.043e-03
  M5,328.8120,114.7600,M6,328.8120,114.7600,2.800e-03

At 3.86 ohm per um of 0.12 um M5 and 4.7 ohm for a six-cut stack (V5 at
11.8 ohm a cut, V6 and V7 at 8.2), that is some 40 mV of M5 and 13 mV of
stack before the current reaches the mesh. Fed ideally at every M9 strap the
drop still read 8.1% and 8.5%, so the bumps held only 3 mV of VDD and 22 mV
of VSS, the nearest VSS bumps being 50 um from the peak's centre.

Attempts
--------

Each attempt was judged with ``signoff run ... --only power,ir`` on a copy
of ``signoff/dwe_top.toml`` that states the partitions' own power
(``macro_mw``), since a partition's sign-off run counts only on the GDS that
it judged.

1. M8 straps every 5.4 um instead of 10.8, with the pairs placed so that the
   peak's centre row lies 1.3 um from a VSS and a VDD strap. This puts a
   stack of each rail near the row and doubles the mesh under the bumps.
   The trial, on a peak widened to 39.7 um at the time, read 4.3% and 6.3%.
2. M5 pin straps every 2.7 um in both partitions, to halve each strap's
   share. The peak's global route then failed (``GRT-0116``, 20.3% of the
   die above 100%), as M5 is its top routing layer. Withdrawn.
3. The peak's M5 pin straps 0.216 um wide, so that each top stack takes two
   columns of cuts. With the grid of attempt 1 it read 3.3% (VDD, now worst
   at ``u_lane1``) and 4.7% (VSS, at ``u_peak``), and the peak's own DRC
   passed. But the peak's global route ended with 2,209 gcell edges over
   the derated capacity (1,944 before) and its own clock tree took 276 ps
   (235 ps without), for a figure that still fails, so it was withdrawn.

The grid of attempt 1 is kept (``flow/dwe_top/pdn.tcl``).

Why it stops there
------------------

Under one-row loading even a six-cut stack standing right on the row takes
4.5 mA x 4.7 ohm = 21 mV (3.0%) in the peak before any wire, and a lane
strap 1.8 mA x 4.7 ohm = 8.6 mV. The stack has one column of cuts because
the pin strap is 0.12 um wide and at most six rows because M6 may not be
taller than 0.64 um (``M6.W.2``). More or wider pin straps take M5 from the
peak's routing, as attempts 2 and 3 showed. So the top's 2% can't be met
under this model with the partitions as they route, and the cause is the
model: in the partition the current enters every strap along its whole
length through the rails below, and the peak's own run reads 0.4%.

``check-partition-ir`` (``doc/checks.rst``) solves the top's network twice,
once as sign-off does, to prove the network, and once with each partition's
current spread along all its M5 pins in row-pitch pieces. On the layout of
``signoff-25`` it repeats sign-off's figures and fails on VSS:

.. code-block:: text

  net  instance           one row           spread   limit 2.0%
  VDD  u_peak      8.55%   59.8 mV   1.80%   12.6 mV   pass
  VDD  all         8.55%   59.8 mV   1.80%   12.6 mV   pass
  VSS  u_lane2     4.28%   30.0 mV   2.09%   14.6 mV   FAIL
  VSS  u_lane3     4.56%   31.9 mV   2.02%   14.2 mV   FAIL
  VSS  u_peak     11.61%   81.3 mV   2.06%   14.4 mV   FAIL
  VSS  all        11.61%   81.3 mV   2.18%   15.3 mV   FAIL
  partition IR: over the limit

So the old grid was short on VSS even with the current spread, and the
denser M8 mesh of attempt 1 is what mends it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off VDD
     - Sign-off VSS
     - Spread VDD
     - Spread VSS
   * - ``signoff-25``, M8 every 10.8 um
     - 8.55% (59.8 mV)
     - 11.61% (81.3 mV)
     - 1.80% (12.6 mV)
     - 2.18% (15.3 mV)
   * - attempt 1 trial, peak 39.7 um wide
     - 4.33% (30.3 mV)
     - 6.28% (44.0 mV)
     - 1.21% (8.5 mV)
     - 1.53% (10.7 mV)
   * - attempt 3 trial
     - 3.33% (23.3 mV)
     - 4.74% (33.2 mV)
     - not run
     - not run
   * - ``signoff-29``, M8 every 5.4 um
     - 4.81% (33.7 mV)
     - 6.86% (48.0 mV)
     - 1.21% (8.5 mV)
     - 1.51% (10.5 mV)

Every worst point is in ``u_peak``. On ``signoff-29`` the one-row solve of
``check-partition-ir`` repeats sign-off's figures to 0.1 mV, and with the
current spread the worst drop per partition is 1.21% (VDD) and 1.18% (VSS)
in the peak and at most 1.15% in a lane. With the partitions' own 0.4% the
total stays under the 3% per rail. ``signoff/pending`` keeps both rows with
these figures and a ``tool:`` reason, and the top's verdict is OPEN on
``ir`` alone.

Not checked: current density (ASAP7 states no limit), and the drop under
any load but the sign-off workload's average.
