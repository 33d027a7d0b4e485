Slice of the mended completion path, placement to detailed route
================================================================

This run built the slice from the RTL of commit 74d9af2, in which a direct
completion may pass completions that wait in the buffer and the pick's read
takes the tag table first, together with the earlier mends of the merge
weights and the write hold. Synthesis, floorplan, placement, tree, global and
detailed route ran through make on six threads, beside the top's stages on
eight, with no change of the flow since slice-eco-6.

Cause
-----

The mends add about a dozen gates to the completion path, but they sit in
its most crowded corner: the pick register's enable now waits for the store
decision, which waits for the direct decision and ``cpl_ready``. The run
shows what that costs before any change of the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - slice-route-10
     - slice-route-11
   * - placement
     - setup, SS
     - +188 ps
     - +196.2 ps, 52% utilization (10,473 um2)
   * - clock tree
     - hold buffers
     - 2,398
     - 2,328
   * - global route
     - extra rip-up rounds, first route and after repair
     - 14 and 14
     - 13 and 18, no overflow
   * - global route
     - setup and TNS, SS, before repair
     - -177 ps, -11.1 ns
     - -124.8 ps, -3.5 ns
   * - global route
     - setup and TNS, SS, after repair and the second route
     - -236 ps, -16.4 ns
     - -590.6 ps, -71.6 ns
   * - detailed route
     - violations left, passes, time
     - 0, 15 passes, 44 min
     - 21, 16 passes, 69 min
   * - detailed route
     - extracted setup and TNS, SS
     - -234 ps, -15.8 ns
     - -616.4 ps, -63.5 ns
   * - detailed route
     - extracted hold, FF; slew pins, SS
     - -3.9 ps; 508
     - -7.5 ps; 578

Repair on the first global route reached +29.8 ps of setup on its own
estimate. The second global route then lost it. Its worst path runs from
``u_slots.slot_ready[40]`` through the age matrix to the pick register
(``u_completion.release_slot[4]``, the register behind ``picked_slot``)::

    slot_ready[40]/QN            410 ps slew, 31.7 fF
    place10022 -> place10021      346 ps of wire, 51 um, 1,040 ps slew at the input
    hold18811  (HB4xp67)          188 ps, from the tree stage's hold repair
    hold16957  (HB4xp67)           96 ps, likewise
    wire15204, wire15203          two repeaters over the 85 um to the register
    slack                        -590.6 ps

The pick register stands beside the completion buffer, 85 um from the age
matrix, since it drives the macros' address. Two hold buffers of the tree
stage sit on the path, and the ready bit's net to the matrix came out of the
second route with a 1,040 ps slew that no repair after that route saw. The
next endpoints are the other pick register bits, the completion buffer's
address pins (-336.6 ps) and the ready bits' own update through ``take``
(-302.6 ps).

Result
------

The slice reaches the ECO stage with -616.4 ps of extracted setup, against
-234 ps for the RTL before the mends (slice-route-10), and the ECO stage
repairs it (slice-eco-7). How much of the loss comes from the longer enable
of the pick register, and how much from the two hold buffers and the
detoured net, was not measured.
