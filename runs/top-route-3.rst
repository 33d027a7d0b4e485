Top on the new supply grid, routed in detail
============================================

The top was placed on the grid of top-grid-1 (``flow/top/pdn.tcl``) and taken
through the tree and the route stage of top-cts-2, timed against the views
of slice-route-10's global route, and then through detailed route with the
pass limit raised from four to twenty. Eight threads. The tree stage took
39 minutes, the route stage 16 and detailed route 38.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-cts-2 (copy of top-route-2)
     - top-route-3
   * - hold buffers at the tree stage
     - 16,851
     - 12,253
     - 3,959
   * - top registers against slice registers after the tree, SS / TT / FF
     - 783 / 551 / 424 against 753 / 582 / 485 ps
     - 756 / 581 / 480 against 754 / 583 / 485 ps
     - 676 / 516 / 424 against 674 / 523 / 434 ps
   * - global route overflow, first route and after repair
     - 0, no repair
     - 0 and 0
     - 0 and 0
   * - setup and hold after the first global route
     - -147.6 ps, -22.4 ps
     - -130.7 ps, -31.9 ps
     - -27.8 ps, -26.2 ps
   * - setup and hold after repair and the second global route
     - no repair
     - -130.4 ps, -7.9 ps
     - -7.3 ps, -20.4 ps
   * - pins over the 320 ps slew limit, second global route
     - 599 (no repair)
     - 113
     - 153
   * - detailed route violations, by pass
     - 32,062, 4,351, 3,380, 292 (stopped)
     - not run
     - 30,528, 4,943, 3,934, 398, 126, 74, 18, 9, 9, 0
   * - utilization after detailed route
     - 52%
     - not run
     - 52%

The tree now meets the slices' registers within 10 ps at every corner with
a third of the hold buffers of top-cts-2. The slices' registers come 80 ps
earlier at SS than in top-cts-2, which timed slice-route-7's views, so the
top's register branch carries less padding. How much of the drop in hold
buffers follows from that was not analysed.

Detailed route is clean after nine passes, where top-route-2 stopped at 292
violations after four. The worst setup path after the second global route
is 7.3 ps short, and hold is 20.4 ps short at the fast corner.

Sign-off without the ECO stage
------------------------------

The routed top was finished without the ECO stage (the stage's own route
did not converge, top-eco-1) and the whole ``signoff run`` of the top ran on
it with ``--record``, on six jobs, timed through the views of the finished
slice of slice-route-10.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-2
     - top-route-3
   * - IR drop, static, VDD / VSS
     - 4.55% / 4.75%
     - 0.66% / 0.64% (1.75% share), passes
   * - LVS shorts
     - 34
     - 1 (``net35318``, which drives ``u_slice4/req_data[420]``, to the
       inside of ``u_slice4``)
   * - setup, SS
     - -123 ps
     - -26.1 ps (10 endpoints, ``media0_rsp_valid`` into ``u_slice0``)
   * - hold, SS / TT / FF
     - -4 / -29 / -61 ps
     - -12.4 / -22.2 / -26.6 ps (scan hops in ``u_merge_lower_first``)
   * - pins over the slew limit, SS
     - 1,449
     - 198 (worst 472 ps)
   * - DRC, in the windows that the deck read
     - spine markers on M4, V4 and V5 (15)
     - 56 V7.AUX.1 (V7 not inside M7 and M8) at (262.2, 355.9) um

The setup miss comes from the trunk: its eight slice pins spread from 279.7
to 372.3 ps at SS on the extraction (within one pad, about 20 ps, on the
tree stage's estimate), and ``u_slice0``'s pin is the earliest, while the
top's registers meet the slices' registers within 4 ps on average. The ECO
stage now pads the trunk again on the extracted arrivals (top-eco-1).

