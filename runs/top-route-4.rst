Top of the mended merge, placement to detailed route
====================================================

This run built the top from the RTL of commit 74d9af2 (busy-slice merge
weights, the write hold's register and the early completion flag), with no
change of the flow since top-eco-5. Placement, tree and global route ran
through make on eight threads beside the slice's stages, and timed the slices
through the views of slice-route-11's global route.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - top-route-4
   * - placement
     - setup, SS; utilization
     - +97.9 ps; 51% (175,479 um2)
   * - clock tree
     - setup and TNS, SS, after repair; hold, FF
     - -172.1 ps, -2.68 ns; -8.4 ps
   * - clock tree
     - hold buffers
     - 7,970 (3,959 in top-route-3)
   * - global route
     - overflow, first route and after repair
     - 0 and 0
   * - global route
     - setup and TNS, SS, after repair and the second route
     - -169.5 ps, -2.35 ns
   * - detailed route
     - violations, first run and second
     - 82 after eleven passes, then stopped by the machine; 4 after seventeen passes

The worst setup path runs from the input ``media0_req_ready`` into
``u_slice0``, whose global-route view gives that pin a setup time of
369.9 ps. That figure is the slice's own path behind the pin on its global
route's estimate, where the slice stood at -590.6 ps (slice-route-11), so it
says little about the top. The hold buffers doubled on the same views.

The first detailed route was killed by the kernel's out-of-memory handler
after eleven passes (82 violations), when it held 19.4 GB beside the slice's
ECO stage (about 10 GB) and two testbench compilations. It was started again
from the global route, alone with the slice's ECO stage, and ended with 4
router violations after seventeen passes, in 42 minutes. The ECO stage routes
every net again from the guides (top-eco-6).
