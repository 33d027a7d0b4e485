Top ECO stage with its late port register branches, through the make flow
=========================================================================

``make gds-top`` at commit 3e5b7b8 on the route stage's database of
top-route-3, eight threads, with the slice views of slice-eco-4: the ECO
stage with the trunk's rebalance and the new branch changes
(``flow/top/clock_branches.tcl``), the second repair on the global route's
estimate, the fix stage (now also tuning port register skew) and the
finish. The layout picture is ``top-eco-4.png``.

Cause read first
----------------

On top-eco-3 the sign-off read core_clk port register skew 154.9 ps at SS
on ``u_dispatch.req_valid[0]`` and clock pin slew 73.1 ps at TT on the two
registers ``u_dispatch.req_valid[0]`` and ``[1]``. Both stand in the
channel beside ``u_slice0`` and ``u_slice1``, at (281.5, 497.9) and
(271.3, 411.2) um, about 200 um from the clock pin at (377.0, 269.7) um. They
shared the leaf buffer ``clkbuf_leaf_28_core_clk_regs`` at (277.7, 454.7) um,
43 um from each, and the leaf hung on a chain of six buffers
(``max_length26895``, then ``wire26908`` to ``wire26905``) that the tree's
wire repair had added on the branch from ``clkbuf_4_14_0_core_clk_regs``,
whose output arrives 546 ps after the edge at SS. The chain added about
150 ps, so the two registers came far after the port registers' mean.

ECO stage
---------

From the stage's log (``build/isu_top/eco.log``)::

   rebalance: core_clk slice pins at 297.8 to 395.2 ps, mean 337.4 ps, pad 25.9 ps
              u_slice0 +2 pads, u_slice6 -2, u_slice7 -1
   clock_branches: 1302 port registers, mean 672.0 ps, 2 branches with a register
                   later than 52.5 ps
     max_length26898 (req_valid[5], 64.1 ps late) joined to clkbuf_3_0_0_core_clk_regs
     wire26908 (req_valid[0], 189.0 ps late) joined to clkbuf_0_core_clk_regs
     leaf buffers of their own for req_valid[5], [0] and [1] (51.8, 47.0, 49.8 um
     from their leaves)
   before, extracted         setup -21.1 ps SS   hold -26.6 ps FF   197 slew pins SS
   after repair, estimated   setup  -2.5 ps SS   hold +10.1 ps FF    26 slew pins SS
   286 new cells, 148 resized; 859 nets to route again
   second repair: no net over a limit on the global route's estimate
   detailed route: 0 violations after ten passes, 2,069 s (3,752 s on top-eco-3)
   after, extracted          setup  -3.3 ps SS   hold +0.6 ps FF    42 slew pins SS

Fix stage
---------

Port register skew on the stage's own timing: worst 48.5 ps from the mean
of 672.6 ps at SS against the target of 52.5 ps, so no clock cell was
changed. Slew: 42 pins over at SS, none after 41 drivers went to a faster
threshold voltage. Setup stays -3.2 ps at SS (TNS -5.2 ps), hold +0.6 ps
at FF.

Finish
------

The finish removed 49 partial M7 to M8 power vias. Its worst setup path is
the one of top-eco-3: ``media5_rsp_valid`` through the input buffer
``input19064`` into ``u_slice5``, -3.2 ps at SS. The input delay of 560 ps
counts from the launch register's clock at 702.0 ps, and ``u_slice5``'s
clock pin comes at 286.0 ps on the capture side, where the slice's view
asks 208.3 ps of setup at its pin. The trunk's rebalance leaves
``u_slice5`` without a pad, 12.9 ps under the eight pins' mean at SS, since
a pad is 25.9 ps. Of the 17,434 clock network pins, 56 see more than 60 ps
at the worst corner, the most of them the inputs of leaf buffers behind
the merge FIFOs' gates (113.6 ps worst) and ``clkbuf_port_82084/A``
(106.3 ps), the new leaf of ``req_valid[0]`` at the end of the chain.

Sign-off
--------

A partial run (``signoff run signoff/isu_top.toml -j 6 --only
slack,clocks,electrical --out build/signoff/isu_top.s11``), which is no
sign-off, on this layout with the slice of slice-eco-4:

- slack passes: setup +1.9 ps at SS (``media5_rsp_valid`` into
  ``u_slice5``, then ``media1_rsp_valid`` into ``u_slice1`` at +3.2 ps),
  hold +0.6 ps at FF (``u_dispatch.g_branch[2].branch_data[226]``), both
  modes; the tool asks for the pending row ``isu_top:slack`` to go;
- electrical passes (no pin over the slew or capacitance limit at any
  corner), and the tool asks for the row ``isu_top:electrical`` to go;
- clocks passes: core_clk port register skew 55.3 ps at SS, 37.7 ps at TT
  and 30.8 ps at FF against 62.5 ps (0 of 2,393 port registers over; the
  worst is ``u_rwd_skid.out_data[178]``, 55.3 ps before the mean at SS),
  and clock pin slew 50.7 ps at TT against 60 ps (0 of 11,662 pins over);
  the tool asks for the row ``isu_top:clocks`` to go.

Routing, DRC, LVS, IR drop and the rest were not run on this layout; on
top-eco-3 they passed, and the ECO stage's detailed route here ended clean.
