Slice on the 264.87 um core, placement to detailed route
========================================================

This run built the slice from the RTL of commit 74d9af2 with the flow of
commit 4f092b1: the core widened to 4,905 sites (264.87 um, die 269.19 x
80.00 um) and the views of the global route written with the hold views and
the input transition of 80 ps. Synthesis, floorplan, placement, tree, global
and detailed route ran through make on six threads, beside the top's stages
on eight. The layout picture is ``slice-route-12.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - slice-route-11 (256.82 um core)
     - slice-route-12 (264.87 um core)
   * - floorplan
     - estimate of the finished slice
     - not recorded
     - 53.2% of the core
   * - placement
     - setup, SS; utilization
     - +196.2 ps; 52% (10,473 um2)
     - +198.7 ps; 50% (10,471 um2)
   * - clock tree
     - hold buffers; utilization
     - 2,328; not recorded
     - 2,594; 52% (10,888 um2)
   * - global route
     - overflow, first route and after repair
     - 0 and 0
     - 0 and 0
   * - global route
     - setup, SS, before repair; after repair and the second route
     - -124.8 ps; -590.6 ps
     - -16.7 ps; -20.6 ps (hold +0.8 ps, 1,200 hold buffers)
   * - detailed route
     - violations left, passes, time
     - 21, 16 passes, 69 min
     - 0, 12 passes, 59 min
   * - detailed route
     - extracted setup and TNS, SS
     - -616.4 ps, -63.5 ns
     - +22.5 ps, 0
   * - detailed route
     - extracted hold, FF; slew pins, SS and FF
     - -7.5 ps; 578
     - -16.3 ps; 117 and 34
   * - detailed route
     - utilization
     - not recorded
     - 53% (11,019 um2)

Result
------

On the wider core the pick path that cost slice-route-11 its setup no
longer binds: the slice reaches the ECO stage with setup met by 22.5 ps on
its extraction at SS, where slice-route-11 missed by 616.4 ps, and the ECO
stage has only slew and hold to repair. Utilization after the detailed route
is 53%, before the ECO stage's repair and hold cells.
