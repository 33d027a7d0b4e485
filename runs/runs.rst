Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode. Figures on paths through the
memory macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1a
     - ``isu_slice``
     - synthesis
     - +221.7
     - 0
     - n/a
     - n/a
     - n/a
     - 9,273
     - ``synth-1.rst``
   * - synth-1b
     - ``isu_top``
     - synthesis
     - -46.6
     - -12.9
     - n/a
     - n/a
     - n/a
     - 7,949
     - ``synth-1.rst``
   * - synth-1c
     - ``isu_top``
     - synthesis (merge revision)
     - +292.3
     - 0
     - n/a
     - n/a
     - n/a
     - 6,062
     - ``synth-1.rst``
   * - slice-place-1
     - ``isu_slice``
     - placement
     - +67
     - 0
     - n/a
     - 1.53 (estimate)
     - n/a
     - 10,319
     - ``slice-place-1.rst``
   * - top-place-1
     - ``isu_top``
     - placement
     - +63
     - 0
     - n/a
     - not run
     - n/a
     - 163,571
     - ``top-place-1.rst``
   * - slice-cts-1
     - ``isu_slice``
     - clock tree
     - +21.4
     - 0
     - -9.9 (FF)
     - n/a
     - n/a
     - 10,818
     - ``slice-cts-1.rst``
   * - slice-cts-2
     - ``isu_slice``
     - clock tree
     - +10.7
     - 0
     - +2.2 (FF)
     - n/a
     - n/a
     - 10,814
     - ``slice-cts-2.rst``
   * - slice-route-1
     - ``isu_slice``
     - global route, stopped
     - not reached
     - n/a
     - n/a
     - 22,005 H, 2,347 V
     - n/a
     - 10,814
     - ``slice-route-1.rst``
   * - slice-cts-3
     - ``isu_slice``
     - clock tree
     - +21.5
     - 0
     - -7.0 (FF)
     - n/a
     - n/a
     - 10,825
     - ``slice-cts-3.rst``
   * - slice-route-2
     - ``isu_slice``
     - global route, 96 um trial
     - -6.0 (GR)
     - -0.006
     - n/a
     - 5,065 total
     - n/a
     - n/a
     - ``slice-route-2.rst``
   * - slice-route-3
     - ``isu_slice``
     - global route, floorplan trials
     - -131 (GR, reg7b)
     - n/a
     - n/a
     - 41,333 to 375 total
     - n/a
     - 10,352 (reg7b)
     - ``slice-route-3.rst``
   * - top-place-2
     - ``isu_top``
     - placement, on the 261.14 um slice
     - +60
     - 0
     - n/a
     - not run
     - n/a
     - see ``slice-route-4.rst``
     - ``slice-route-4.rst``
   * - slice-route-4
     - ``isu_slice``
     - detailed route, first pass
     - -268 (GR, before repair)
     - -13.2 (GR)
     - -111 (GR)
     - 1,217 total
     - 20,749 (first pass, stopped)
     - 10,821 (tree)
     - ``slice-route-4.rst``
   * - top-cts-1
     - ``isu_top``
     - clock tree, trial slice views
     - -46 (functional)
     - n/a
     - -106 before repair
     - n/a
     - n/a
     - n/a
     - ``top-cts-1.rst``
   * - slice-route-5
     - ``isu_slice``
     - GDS, first whole sign-off run
     - -286 (extracted; -174 at GR)
     - -14.3 (extracted)
     - -120 (extracted, FF)
     - 1,393 total
     - 680 router, 100 deck markers
     - 10,891 (tree)
     - ``slice-route-5.rst``
   * - top-place-3
     - ``isu_top``
     - placement, slices on the track grid
     - +57.7
     - 0
     - n/a
     - not run
     - n/a
     - 175,406
     - ``top-route-1.rst``
   * - top-route-1
     - ``isu_top``
     - GDS, first whole sign-off run
     - -272 (extracted; -322 at GR)
     - -7.0 (extracted)
     - -17 (extracted, FF)
     - 0
     - 31,959 router (one pass)
     - 176,883 (tree)
     - ``top-route-1.rst``
   * - slice-route-6
     - ``isu_slice``
     - global route, repair stopped
     - -191 (GR, before repair)
     - n/a
     - -168 (GR, before repair)
     - 1,220 total
     - not run
     - n/a
     - ``slice-route-6.rst``
   * - slice-route-7
     - ``isu_slice``
     - GDS, sign-off run
     - -153 (extracted; -84 at GR)
     - -3.6 (extracted)
     - -101 (extracted, SS), -92 (FF)
     - 966 total
     - 413 router
     - 10,805 (tree)
     - ``slice-route-7.rst``
   * - top-route-2
     - ``isu_top``
     - GDS, sign-off run
     - -123 (extracted; -148 at GR)
     - -1.5 (extracted)
     - -61 (extracted, FF)
     - 0
     - 279 router (four passes)
     - 177,607 (tree)
     - ``top-route-2.rst``
   * - slice-eco-1
     - ``isu_slice``
     - repair on the routed slice, stopped in detailed route
     - +11.7 (repair's estimate)
     - n/a
     - -15.3 (repair's estimate)
     - not measured
     - 55,344 router after two passes
     - n/a
     - ``slice-eco-1.rst``
   * - media-ready-1
     - ``isu_slice``
     - synthesis trial of the issue unit, not merged
     - +372 on the ready's worst path, no wires (+231 before)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,782 (cells, synthesis)
     - ``media-ready-1.rst``
   * - slice-floorplan-1
     - ``isu_slice``
     - placement trials of the centred row, global route without a tree
     - +60 to +77 (placement)
     - 0
     - n/a
     - 687 (bottom row), 40 to 514 (centred)
     - n/a
     - n/a
     - ``slice-floorplan-1.rst``
   * - slice-route-8
     - ``isu_slice``
     - global route with repair, centred row
     - +8 (repair's estimate; -85 before), -50 after the full reroute
     - -1.2 (after the full reroute)
     - -35 (after the full reroute)
     - 53 (ten rounds), 0 (thirty), 95 after repair
     - not run
     - n/a
     - ``slice-route-8.rst``
   * - slice-cts-4
     - ``isu_slice``
     - tree without padding to global route, on the placement of slice-route-7
     - -95 (GR)
     - -2.9 (GR)
     - -47 (GR, SS), -60 (FF)
     - 799
     - not run
     - n/a
     - ``slice-cts-4.rst``
   * - top-grid-1
     - ``isu_top``
     - supply grid on the floorplan of top-route-2, drop analysis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top-grid-1.rst``
   * - slice-route-9
     - ``isu_slice``
     - GDS, sign-off run
     - -605 (extracted; -699 at GR after repair)
     - -38.3 (extracted)
     - -7 (extracted, FF)
     - 0 (first route), 2 (after repair)
     - 1 router (eleven passes)
     - 11,103 (finish)
     - ``slice-route-9.rst``
   * - top-cts-2
     - ``isu_top``
     - tree and global route with repair, on a copy of top-route-2
     - -130.4 (GR, after repair)
     - -1.66 (GR, after repair)
     - -7.9 (GR, FF, after repair)
     - 0, and 0 after repair
     - not run
     - n/a
     - ``top-cts-2.rst``
   * - slice-route-10
     - ``isu_slice``
     - GDS without the ECO stage, sign-off run
     - -235 (extracted; -236 at GR after repair)
     - -15.9 (extracted)
     - -3.9 (extracted, FF)
     - 0 (first route), 0 (after repair)
     - 0 router (fifteen passes)
     - 11,033 (detailed route)
     - ``slice-route-10.rst``
   * - top-route-3
     - ``isu_top``
     - detailed route on the new grid
     - -7.3 (GR, after repair)
     - -0.0 (GR, after repair)
     - -20.4 (GR, FF, after repair)
     - 0, and 0 after repair
     - 0 router (nine passes)
     - 177,431 (detailed route)
     - ``top-route-3.rst``
   * - slice-eco-2
     - ``isu_slice``
     - ECO stage on the routed slice of slice-route-10, five trials
     - +12.3 (repair's estimate); +2.9 (extracted, trial 1)
     - 0 (repair's estimate)
     - +10.0 (repair's estimate, FF); -70.9 (extracted, FF, trial 1)
     - not measured
     - 37 router after twenty passes (trial 1); trial 5 not converged
     - n/a
     - ``slice-eco-2.rst``
   * - top-eco-1
     - ``isu_top``
     - ECO stage on the routed top of top-route-3, stopped in detailed route
     - -7.4 (repair's estimate; -26.1 extracted before)
     - -0.0 (repair's estimate)
     - +10.1 (repair's estimate, FF)
     - not measured
     - about 4,620 router, stalled
     - n/a
     - ``top-eco-1.rst``
   * - top-eco-2
     - ``isu_top``
     - ECO stage on top-route-3 with the full detailed route, a trial outside the make flow
     - -8.4 (extracted)
     - -0.016
     - +8.8 (extracted, FF)
     - not measured
     - 9 router after twenty passes; 0 after the nets named were routed again
     - n/a
     - ``top-eco-2.rst``
   * - slice-eco-3
     - ``isu_slice``
     - ECO stage on slice-route-10 with the full detailed route, without the feeder rebalance
     - +7.0 (extracted)
     - 0
     - +1.3 (extracted, FF)
     - 0 tracks
     - 14 router after twenty-one passes and two rounds of route repair
     - n/a
     - ``slice-eco-3.rst``
   * - top-eco-3
     - ``isu_top``
     - ECO stage and finish through the make flow, on the slice views of slice-eco-3
     - -6.9 (extracted); -5.1 at sign-off
     - -0.012; -0.008 at sign-off
     - +8.9 (extracted, FF)
     - not measured
     - 0 router after nineteen passes; sign-off routing, DRC and LVS pass
     - n/a
     - ``top-eco-3.rst``
   * - slice-fix-1
     - ``isu_slice``
     - fix stage on the ECO database of slice-eco-3 (threshold voltages only), and trials of routing again and of a second ECO repair
     - +18.9 (sign-off)
     - 0
     - +1.2 (sign-off, FF)
     - 0 tracks
     - 14 router, as slice-eco-3
     - n/a
     - ``slice-fix-1.rst``
   * - slice-eco-4
     - ``isu_slice``
     - ECO stage with the second repair, fix stage, finish and sign-off through the make flow
     - +20.8 (sign-off)
     - 0
     - +1.8 (sign-off, FF)
     - 0 tracks
     - 16 router after twenty passes, in the age matrix; sign-off 4 shorts, 5 DRC markers
     - n/a
     - ``slice-eco-4.rst``
   * - top-eco-4
     - ``isu_top``
     - ECO stage with late port register branches, fix stage and finish through the make flow, on the slice views of slice-eco-4
     - -3.2 (extracted); +1.9 in a partial sign-off run
     - -0.005
     - +0.6 (extracted and partial sign-off, FF)
     - not measured
     - 0 router after ten passes
     - n/a
     - ``top-eco-4.rst``
   * - slice-eco-5
     - ``isu_slice``
     - ECO stage with the route stage's guides put back, fix stage, finish and sign-off through the make flow
     - +21.4 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 0 tracks
     - 14 router after twenty passes; sign-off 2 shorts, DRC clean
     - n/a
     - ``slice-eco-5.rst``
   * - slice-eco-6
     - ``isu_slice``
     - ECO stage with repeaters by span, second repair rounds routed again and up to 64 detailed-route passes, fix stage, finish and sign-off through the make flow
     - +24.6 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - 0 tracks
     - 0 router after 28 passes; sign-off routing and LVS clean, DRC clean; 1 slew pin, then none after the fix stage's larger drive: SIGNOFF PASS
     - n/a
     - ``slice-eco-6.rst``
   * - top-eco-5
     - ``isu_top``
     - ECO stage with repair by span, rounds routed again and up to 64 detailed-route passes, fix stage and finish through the make flow, on the slice views of slice-eco-6
     - +5.7 (extracted, ECO stage)
     - 0
     - -1.6 (extracted, FF, one scan hop)
     - not measured
     - 0 router after thirteen passes
     - n/a
     - ``top-eco-5.rst``
   * - slice-route-11
     - ``isu_slice``
     - the RTL with direct completions that pass buffered ones, merge weights of busy slices and the write hold, placement to detailed route through the make flow
     - -616.4 (extracted)
     - -63.5
     - -7.5 (extracted, FF)
     - 0 tracks
     - 21 router after sixteen passes
     - 10,473 (placement)
     - ``slice-route-11.rst``
   * - top-route-4
     - ``isu_top``
     - the same RTL, placement to detailed route on the views of slice-route-11's global route; the first detailed route stopped for want of memory and ran again
     - -169.5 (global route)
     - -2.35
     - -0.04 (global route, estimate)
     - 0 tracks
     - 4 router after the second run's seventeen passes (the first stopped at 82)
     - 175,479 (placement)
     - ``top-route-4.rst``
   * - slice-eco-7
     - ``isu_slice``
     - ECO stage on slice-route-11 through the make flow, no change of the flow
     - -72.8 (extracted)
     - -0.46
     - -1.8 (extracted, FF)
     - not measured
     - 0 router after 24 passes
     - n/a
     - ``slice-eco-7.rst``
   * - slice-fix-2
     - ``isu_slice``
     - both fix stages on slice-eco-7 (threshold voltages, then three repeaters and a route of every net from its guides), finish, views and sign-off
     - +13.3 (sign-off)
     - 0
     - +6.3 (sign-off, FF)
     - not measured
     - 0 router after 43 passes; sign-off DRC passed
     - n/a
     - ``slice-fix-2.rst``
   * - top-eco-6
     - ``isu_top``
     - ECO stage on top-route-4 on the views of slice-fix-2's first fix stage, both fix stages and finish on the finished slice's views, whole sign-off
     - +11.6 (extracted, fix stage)
     - 0
     - +8.9 (extracted, FF)
     - not measured
     - 3 router after the ECO stage's last pass (2 sign-off markers); sign-off DRC passed
     - n/a
     - ``top-eco-6.rst``
   * - top-mend-1
     - ``isu_top``
     - mend stage on top-eco-6: every net routed again from its guides with the two markers' places blocked
     - +15.5 (extracted)
     - 0
     - +9.0 (extracted, FF)
     - not measured
     - 5 router after its last pass
     - n/a
     - ``top-mend-1.rst``
   * - top-mend-2
     - ``isu_top``
     - as top-mend-1 with strips along the slices' and the notch's edges; stopped in the first pass
     - n/a
     - n/a
     - n/a
     - not measured
     - 26,558 at 70% of the first pass
     - n/a
     - ``top-mend-1.rst``
   * - slice-route-12
     - ``isu_slice``
     - the same RTL on the 264.87 um core, placement to detailed route through the make flow of commit 4f092b1
     - +22.5 (extracted)
     - 0
     - -16.3 (extracted, FF)
     - 0 tracks
     - 0 router after twelve passes
     - 10,471 (placement)
     - ``slice-route-12.rst``
   * - slice-eco-8
     - ``isu_slice``
     - ECO stage, both fix stages, finish and views on slice-route-12 through the make flow of commit 4f092b1
     - +14.6 (extracted, fix stage)
     - 0
     - +5.8 (extracted, FF)
     - not measured
     - 0 router after the ECO stage's 9 passes
     - 11,056 (finished)
     - ``slice-eco-8.rst``
   * - top-route-5
     - ``isu_top``
     - the same RTL on the 264.87 um slice with edge blockages, placement to detailed route on the views of slice-route-12's global route, through the make flow of commit 4f092b1
     - -7.4 (global route)
     - -0.0
     - +10.4 (global route, estimate)
     - 0 tracks
     - 23 router after twenty passes, all but one at the notch's M2S pins
     - 180,608 (placement)
     - ``top-route-5.rst``
   * - slice-cts-5
     - ``isu_slice``
     - eight trials of the tree stage on the placement of the flow of commit 720e931, read at the stage's estimate and on a global route
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - ``slice-cts-5.rst``
   * - slice-route-13
     - ``isu_slice``
     - the same RTL, placement to detailed route with the tree stage of slice-cts-5, through the make flow of commit 22bcfe5
     - +63.9 (global route)
     - 0
     - +1.4 (global route, FF)
     - 0 tracks
     - 0 router after seventeen passes
     - 10,464 (placement)
     - ``slice-route-13.rst``
   * - top-route-6
     - ``isu_top``
     - the same RTL, tree and global route on the views of slice-route-13, through the make flow of commit c47544c
     - -121.7 (global route)
     - -0.6
     - -36.6 (global route, estimate)
     - 3 tracks
     - not finished
     - 182,309 (tree)
     - ``top-route-6.rst``
   * - slice-eco-9
     - ``isu_slice``
     - ECO stage, both fix stages, finish, views and sign-off (SIGNOFF PASS) on slice-route-13 through the make flow of commit c47544c
     - +51.6 (sign-off)
     - 0
     - +2.6 (sign-off, FF)
     - not measured
     - 0 router after the ECO stage's 15 passes
     - 11,019 (finished)
     - ``slice-eco-9.rst``
