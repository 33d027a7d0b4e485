ECO stage on the routed top of top-route-3
=========================================

The ECO stage ran on the routed top of top-route-3, timed through the views
of the finished slice of slice-route-10 (before the slice's own ECO stage),
with eight threads. The run was outside the make flow, in a folder of its
own, and did not reach a layout.

Before the stage
----------------

The extraction of the routed top gave setup -26.1 ps at SS (the input
``media0_rsp_valid`` into ``u_slice0``), hold -12.4 ps at SS and -26.6 ps
at FF (scan hops in ``u_merge_lower_first``) and 198 pins over the slew
limit at SS. A session on the finished top of top-route-3 measured the
top's registers against the slices' registers, as the tree stage does
(``cts: core_clk slow, registers at 655.3 ps, slice registers at 659.2
ps``): they meet within 4 ps at SS, 7 ps at TT and 8 ps at FF. But the
eight slice pins spread from 279.7 to 372.3 ps at SS, and the slowest
inputs are those of ``u_slice0``, whose pin is the earliest: -26.0 ps at
``media_rsp_valid``, -23.0 ps at ``scan_in[0]``, -17.5 ps at
``cpl_ready``.

Cause and change
----------------

The tree stage matches the trunk's branches to within one pad on placement
estimates of their wires, which the routed branches do not keep. The ECO
stage of the top now pads the early branches again, or takes pads off the
late ones, toward the eight pins' mean on the extracted arrivals
(``flow/top/rebalance.tcl``)::

   rebalance: core_clk slice pins at 297.7 to 395.2 ps, mean 337.3 ps, pad 25.9 ps
   rebalance: u_slice0 at 297.7 ps, +2 pads
   rebalance: u_slice6 at 395.2 ps, -2 pads
   rebalance: u_slice7 at 351.2 ps, -1 pads

(the arrivals here are the latest of each pin, with the derate.)

.. list-table::
   :header-rows: 1

   * - figure, SS unless given
     - before the stage, extracted
     - after repair, the stage's estimate
   * - setup
     - -26.1 ps (``u_slice0/media_rsp_valid``)
     - -7.4 ps (``u_slice5/media_rsp_valid``), 13 endpoints
   * - hold, FF
     - -26.6 ps
     - +10.1 ps
   * - pins over the slew limit
     - 198
     - 26

Repair added 285 cells (120 slew buffers among them, 162 hold buffers)
and resized 150, and 856 nets were routed again.

Detailed route
--------------

The router did not converge: 11,042, 4,924, 4,791, 4,630 and 4,623
violations after the first five passes, and then 4,618 to 4,629 for the
next sixteen, most passes taking a few seconds, which means the router
found nothing left to try. Of the 4,629 after the last pass, 2,865 were
shorts, 1,010 of them on M3, 676 on M5 and 383 on M7. The run was stopped
before it wrote its violation report, so where they lie was not measured;
the slice's ECO routing converges under the same script, so the cause lies
in the top: its long nets' new buffers, the slices' abstracts or the
spine.

An earlier trial of the stage (same database, without the trunk change,
with the route stage's layer reserve and ``-allow_congestion`` in the
global route) had 11,018 violations after its first pass; a second one
without them had 2,772 at 60% of its first pass when it was stopped for the
trunk change.

Not measured: the extracted timing after the stage, and the top's sign-off
on it.
