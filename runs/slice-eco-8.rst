Slice ECO, fix stages and finish on slice-route-12
==================================================

The ECO stage, both fix stages, the finish and the views ran through make
on the routed slice of slice-route-12 (flow of commit 4f092b1), on six
threads, beside the top's global and detailed route on eight. The layout
picture of the finished slice is ``slice-eco-8.png``.

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, FF
     - slew pins, SS
     - router violations
   * - detailed route, extracted (slice-route-12)
     - +22.5 ps
     - -16.3 ps
     - 117
     - 0
   * - ECO stage after repair, estimate
     - +25.4 ps
     - +10.0 ps
     - 0
     -
   * - ECO stage before its second repair, global route's estimate
     - +151.0 ps
     - -23.3 ps
     - 0
     -
   * - ECO stage after its detailed route, extracted
     - +4.0 ps
     - +6.1 ps
     - 3
     - 0 after 9 passes (66 min)
   * - first fix stage, threshold voltages only
     - +10.6 ps
     - +5.8 ps
     - 0
     - 0 (no wire moved)
   * - second fix stage
     - +14.6 ps
     - +5.8 ps
     - 0
     - 0 (no net to route again)

The ECO stage added 281 cells (73 buffers of repair_design, 6 repeaters by
span on nets up to 1.40 times the slew limit, and 202 hold buffers) and
resized 6, then routed every signal net again from its guides. The
first fix stage gave 27 clock cells above the late port registers and the
drivers of the three slew pins a faster threshold voltage (55 swaps in all,
with the clock gates above the port registers); no logic cell needed one for
setup and none a slower one for hold. The second fix stage found nothing to
repair.

The finished slice holds 11,056 um2 of cells and macros on a core of
20,882 um2 (52.9%). The finish read 38 of 6,939 clock network pins over
60 ps, worst over the corners; sign-off judges clock slew at TT.
