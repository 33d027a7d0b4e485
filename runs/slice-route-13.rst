Slice with the new tree stage, placement to detailed route
==========================================================

This run built the slice from the RTL of commit 74d9af2 with the flow of
commit 22bcfe5: the tree stage of slice-cts-5 (feeders hung with their
repeaters measured in place, delay stages, no buffer on the trunk's nets
and two branch buffers beside the clock entry), the strap pairs near row
ends beside the macros (commit e2424fc) and the layer values fitted on
slice-eco-8 (commit ea9cf5c). Synthesis, floorplan and placement ran
through make on four threads, the tree, global and detailed route on six.
The layout picture is ``slice-route-13.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - slice-route-12
     - slice-route-13
   * - placement
     - setup, SS; utilization
     - +198.7 ps; 50% (10,471 um2)
     - +204.4 ps; 50% (10,464 um2)
   * - clock tree
     - hold buffers; utilization
     - 2,594; 52% (10,888 um2)
     - 2,784; 52% (10,903 um2)
   * - global route
     - overflow, first route and after repair
     - 0 and 0
     - 0 and 0
   * - global route
     - setup, SS, before repair; after repair and the second route
     - -16.7 ps; -20.6 ps (hold +0.8 ps, 1,200 hold buffers)
     - +42.4 ps (hold -11.8 ps); +63.9 ps (hold +1.4 ps, 843 hold buffers)
   * - detailed route
     - violations left, passes, time
     - 0, 12 passes, 59 min
     - 0, 17 passes, 51 min

On the global route's database, read by a scratch script outside the
repository, the 2,507 port registers of ``core_clk`` lie within -67.7 and
+43.4 ps of their mean arrival (369.0 ps at SS), 160 of them more than
52.5 ps off, all early, the earliest the request ingress data registers
behind feeders 12 and 13. On the tree stage's own database before its
repair, a global route made by the same script read -54.3 and +43.9 ps
(slice-cts-5): the route stage's hold repair and second route moved the
ingress registers 13 ps earlier. The fix stage's port skew repair, which
now works on early registers as well, runs on the routed slice.
