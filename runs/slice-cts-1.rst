First slice clock tree
======================

The tree was built on the placed slice at the slow corner with
``BUFx12_ASAP7_75t_L`` buffers, a ``BUFx16f_ASAP7_75t_L`` root and clock wires
estimated on M5. The six macros' clock pins were taken off ``core_clk`` before
the tree and hung afterwards on the register leaf whose buffer stands nearest,
10.4 to 13.2 um away. The SDC was then read again with ``clock_tree_built`` set,
and setup and hold were repaired at the slow and fast corners with the scan
enable free, so the shift paths of the chains were repaired too.

Timing after repair was met with placement parasitics, but the tree broke the
sign-off limit of 60 ps on clock-pin slew at the typical corner::

   clock pin slew typical worst 98.664185 at u_issue.media_req_addr[4]$_DFF_P_/CLK
   net clknet_2_2_0_u_issue.media_meta_clk over 15 98.664185 fanout 16 driver clkbuf_2_2_0_u_issue.media_meta_clk/Y BUFx12_ASAP7_75t_L

All 48 pins over the limit hang on the small gated trees of the media request
and allocation metadata. Their registers lie on both sides of the write buffer
pair, so branch points of the H-tree fell on a macro and were legalized at its
edge. The leaf buffer above sat at (66.7, 45.1) um and drove registers at
x = 120 um, about 85 um of wire. The tree builder does not cluster trees of this
size, so sink clustering settings do not reach them. Repeaters on clock wires
over 50 um (``repair_clock_nets -max_wire_length 50``) brought every clock pin
under the limit in the next run.

The tree also carried the builder's default non-default rule on its root nets.
At global routing it cost a full set of rip-up rounds each time the router
dropped the rule from one congested net (GRT-0273), so the global route had
not finished after 15 minutes. The tree is now built with ``-apply_ndr none``.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - next run (slice-cts-2)
   * - worst clock-pin slew, TT, placement parasitics
     - 98.7 ps (48 pins over 60 ps)
     - 54.1 ps
   * - worst setup slack, SS
     - +21.4 ps
     - +10.7 ps
   * - worst hold slack, FF
     - -9.9 ps
     - +2.2 ps
   * - hold buffers
     - 86
     - 648
   * - cell area with macros, utilization
     - 10,818 um2, 58%
     - 10,814 um2, 58%

Hold after legalization fell short of the 10 ps margin in this run and was left
to the repair at global routing. Clock skew at the port registers and slew
with routed parasitics were not checked here.
