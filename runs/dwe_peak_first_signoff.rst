First sign-off of the peak
==========================

The peak went to GDS with ``make gds-dwe_peak`` and through the whole
sign-off in three rounds: ``signoff-16`` on the layout of commit
``5170627``, ``signoff-20`` at commit ``1bf65f5`` and ``signoff-24`` at
commit ``02b1c37``. All three pass. The rounds after the first were for the
level above and for hold margin, not for the peak's own checks. Figures that
touch the map macros rest on their typical-only views.

Congestion
----------

The peak is the crowded level. Global routing after the clock tree ends
with 2,317 gcell edges over the adjusted capacity, by 3,413 tracks in all,
on M3 and M5, the vertical layers of the 22.7 um logic strip. None is short
of free tracks, so detailed routing goes ahead, and it closes with no
violation. The tightest spot, at (24, 41) um by the pins of the lowest map
macro, asks for 136% of what detailed routing can fill, and 17.6% of the die
is over 100%.

One run of the same placement did end with edges short of tracks and
stopped before detailed routing. We tried a placement density
of 0.50 in place of 0.60, reasoning that the placer had packed the middle of
the strip and left its ends empty. It brought the edges over capacity down
by a third, but the sorter spread out and setup at global routing went from
+15 to -17 ps, so we kept 0.60. The hot spots are the map macros' pin edges
and the foot of the egress pin gap, where the egress data runs back from
registers that sit by the macros. A wider strip is the real cure, and it is
a floorplan change.

Hold
----

Of the 2,397 hold buffers, 1,736 end at scan inputs. The chains join
neighbours from gated and free branches of the tree, about 25 ps apart at
the fast corner, and each such link needs a buffer or two. With 5 ps kept
at repair, sign-off read +3.1 ps on an internal scan path. With 8 ps it read
+2.6 ps on another, after congested routes moved it. Hold is now repaired
once more on the extracted routes after detailed routing, aiming at 6 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Worst hold at FF (ps)
     - Path
   * - ``signoff-16``
     - 5 ps at global routing
     - +3.1
     - ``u_sort.compare_wins[6]`` to ``u_egress.eg_data[99]/SI``
   * - ``signoff-20``
     - 8 ps at global routing
     - +2.6
     - ``u_egress.g_slot[1].word[49]`` to ``g_slot[6].word[49]/SI``
   * - ``signoff-24``
     - and 6 ps on extracted routes
     - +5.3
     - ``u_egress.eg_data[67]`` to ``g_slot[6].word[61]/SI``

Egress outputs
--------------

The top's sign-off found 404 ps of slew on ten of the peak's egress pins
(limit 320). The egress port buffers stood by the map macros, 90 um from
their pins, so the view written for the top gave each pin 30 fF of its own.
Outputs whose driver stands more than 20 um from the pin now get a buffer
at the pin before global routing (122 in the peak, 3 in the lane), and the
top's electrical check passes.

Results
-------

``signoff-24``, func mode (shift mode has the same hold and over 4.7 ns of
setup):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - +35.1
     - +17.6
     - +90.2
     - +107.7
   * - TT
     - +125.8
     - +10.5
     - +167.7
     - +69.8
   * - FF
     - +180.1
     - +5.3
     - +209.2
     - +46.9

The worst setup path is ``ctl_satellite[0]`` into ``satellite[0]``, on the
650 ps budget of a port that comes from the sequencer across the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - placed cells (no fill or taps)
     - 17,575
   * - cell area
     - 2,708 um2 in a core of 7,155 um2, 58.2% with the macros
   * - router violations, DRC, LVS
     - 0, 0 (11,309 markers of stock rules not judged), clean
   * - IR drop
     - 0.40% on VDD, 0.44% on VSS (limit 1%)
   * - power (TT, workload)
     - 18.8 mW, 16.1 of it in the map macros
   * - clock
     - 346 ps latency, 37 ps skew, 30 ps slew at TT
   * - run time and memory
     - 6 min 41 s and 3.5 GB for the sign-off, 3 min for the layout

Open
----

The congestion and the scan hold buffers are the two things to work on. The
first wants a wider logic strip or egress registers nearer their pins, the
second chains stitched within each clock gate's group.
