Top on the 264.87 um slice, placement to detailed route
=======================================================

This run built the top from the RTL of commit 74d9af2 with the flow of
commit 4f092b1: the box of 654.38 x 539.84 um that the wider slice gives,
and routing blockages of 0.3 um along every slice's pin edges and the
notch's two edges (73 routing strips and 16 placement strips, set before
placement). Placement, tree, global and detailed route ran through make on
eight threads beside the slice's stages, and timed the slices through the
views of slice-route-12's global route, with their hold views for min
delays. The layout picture is ``top-route-5.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - top-route-4
     - top-route-5
   * - placement
     - setup, SS; utilization
     - +97.9 ps; 51% (175,479 um2)
     - +108.5 ps; 52% (180,608 um2)
   * - clock tree
     - setup, SS, after repair; hold, FF
     - -172.1 ps; -8.4 ps
     - -5.2 ps; -13.5 ps
   * - clock tree
     - hold buffers
     - 7,970
     - 8,213
   * - global route
     - overflow, first route and after repair
     - 0 and 0
     - 0 and 0
   * - global route
     - setup and TNS, SS, after repair and the second route
     - -169.5 ps, -2.35 ns
     - -7.4 ps, -0.0 ns (hold +10.4 ps, 61 pins over the slew limit)
   * - detailed route
     - violations left, passes, time
     - 4 after seventeen passes, 42 min
     - 23 after twenty passes (the most the stage allows), 1 h 59 min

Setup at global route is within 7.4 ps of met, where top-route-4 missed by
169.5 ps on the views of a slice that itself missed by 590.6 ps.

The detailed route ran four times as long as top-route-4's and left 23
violations: 20 metal spacing and 3 shorts, 21 of them on M6 and one on M5,
all but one at x = 326.7 to 326.9 um, between y = 271 and 304 um. That is
the notch's left edge (x = 327.19 um), where the M2S pins stand on M4 and
M6, and where the strip blocks M5 and M7 from 326.89 um on. The markers
lie where wires reach those M6 pins just outside the strip; the one left
over is an M3 spacing at (315.7, 288.4) um. The strips along the slices'
edges and the notch's lower edge carry none. The ECO stage routes every net
again from the guides (top-eco-7), and whether its longer run clears the
notch's pins is taken from there.

Checks on the routed top, ahead of its ECO stage
------------------------------------------------

These ran on the routed database of this run, with a netlist and an
extraction written from it by a scratch script outside the repository, and
the finished slice of slice-eco-8. They are trials of the checks on a top
that its ECO and fix stages have not yet repaired, not the checks of record.

- ``make tech-fit`` on the routed top: M6 capacitance of the set-up 7.50%
  below extraction over 891 nets, M7 3.58%, the rest within 2.47%
  (top-eco-6: M6 6.24%).
- ``make slack-correlation LEVEL=isu_top`` with the routed top in place of
  the final one: placement and the tree pass; at global route 43 of the 200
  worst setup endpoints are more than 25 ps optimistic, worst 49.7 ps at
  ``host_drs_data[82]``, then the DRS FIFO's entries of ``u_merge_hub`` and
  the FIFO entries of ``u_merge_lower_first``. At
  ``u_merge_hub.u_drs_fifo.entry[31]`` (143.9 ps at global route, 100.7 ps
  routed) the data arrives at the same time in both (1,735.3 and
  1,734.1 ps); the launch from ``u_merge_hub.u_arbiter.grant[2]`` on the
  register tree (``core_clk_regs``) comes 47.4 ps earlier once routed, and
  the capture on the DRS FIFO's gated branch (``clkbuf_0_core_clk``, behind
  the repeater ``wire26848``) comes earlier by more. The estimate's error
  therefore lies in the clock tree's branches at global route, not in the
  data path. Hold at global route passes.
- ``make flat-timing`` in ``func`` at FF: worst hold -37.3 ps over 511
  endpoints, all across a slice boundary; the worst 20 are media response
  data from ``media6_rsp_data`` into ``u_slice6``'s response registers. The
  top timed through the finished slice's hold view gives -30.5 ps on the
  worst of them, so the view reads that input 6.8 ps better than the flat
  netlists. The top's ECO stage repairs hold on those views to a margin of
  10 ps.
- ``make flat-timing`` in ``shift`` at FF: worst hold -54.0 ps over 1,642
  endpoints, all across a slice boundary. In ``func`` at SS: worst setup
  -17.3 ps on 8 endpoints, from ``u_slice6``'s ``cpl_valid`` register into
  the merge hub's arbiter grants. The top's ECO stage reads -36.0 ps of
  setup on its own extraction before its repair; which path that is was not
  read.
