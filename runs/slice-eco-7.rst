ECO stage of the slice of the mended completion path
=====================================================

The ECO stage ran through make on the routed slice of slice-route-11, on six
threads, with no change of ``flow/common/eco.tcl`` since slice-eco-6.

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - TNS, SS
     - hold, FF
     - slew pins, SS
   * - before, extracted
     - -616.4 ps
     - -63.5 ns
     - -7.5 ps
     - 578
   * - after repair, estimate
     - +21.3 ps
     - 0
     - +10.0 ps
     - 0
   * - before the second repair, global route's estimate
     - +46.1 ps
     - 0
     - -35.4 ps
     - 7
   * - after the detailed route, extracted
     - -72.8 ps
     - -0.46 ns
     - -1.8 ps
     - 14

Repair gave 433 new cells (205 of them hold buffers) and resized 152. Most
of the loss of slice-route-11 was slew: ``repair_design`` and the repair by
span took the worst path from -616 ps to about zero before setup repair,
which then needed 28 seconds. The detailed route started from the guides
with every signal wire removed and was clean after 24 passes, in 2 h 34 min
on six threads beside the top's detailed route (slice-eco-6: 28 passes in
78 minutes).

The extracted setup misses on 19 endpoints, all in the completion path::

    u_completion.release_slot[4]/D       -72.8 ps   pick register (picked_slot)
    u_completion.release_slot[5,0,1]/D   -58.1 to -43.4 ps
    u_completion.u_data_gate copies/ENA  -29.9 to -6.2 ps
    u_slots.slot_free[0..3]/D            -17.7 to -3.5 ps
    u_completion.picked_write/D           -9.8 ps

The worst path runs from ``u_slots.slot_ready[47]`` through the age matrix
and the slot encoder to the pick register, and still passes the tree
stage's hold buffer ``hold16957`` (HB4xp67, 92.8 ps). Which other loads need
that buffer's delay for hold was not examined. The data gate's
enable now waits for the direct decision and ``cpl_ready``.

The fix stage then gave three hold buffers over the slew limit a larger
drive (BUFx3 to BUFx5), and its detailed route of their six nets stopped
after 20% of its first pass with DRT-1231: the pin
``u_completion.cpl_data[223]$_DFF_P_/SE``, on the scan enable's net, which
the stage had not touched, had no access point. The finish, sign-off and the
slice's views therefore did not run, and the top's ECO stage, which needs
those views, did not start. The fix stage now removes the wires of the net that the router names and
routes again (up to four attempts). In its second run the router named three
nets in turn, all on scan pins round the age matrix (``net12757`` and
``net12649``, branches of the scan enable, then ``u_age_pick.elder[2416]`` at
a scan input), and the fourth and last attempt stood at 158 violations after
70% of its first pass when the run was stopped with the session. The finish,
sign-off and views still did not run. Freeing one net an attempt does not
converge here: the next step is to free every scan net of the cells that the
router names, or the nets of the changed cells' neighbours, in one attempt. The
next step is to find the hold endpoints behind ``hold16957``, move the buffer
onto their branch alone, and repair the enable of the data gate.
