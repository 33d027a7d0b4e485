First routed slice
==================

The committed flow was run on the floorplan of slice-route-3 with the media
end at 11 um and the top end at 12 um: placement, the clock tree, global
route and detailed route, eight threads from the tree on. The netlist is the
synthesis of the frozen RTL. The top was placed again on this slice's
abstract (top-place-2): a 638.28 x 540 um box, +60.1 ps worst setup slack at
the slow corner with placement parasitics, TNS 0, and the floorplan and scan
check passing (``runs/top-place-2.png``).

.. image:: slice-route-4.png

The picture shows the placed slice: the write buffer pair at the media end
(left), the completion buffer pair at the top end, the queue and the tag
table at the feet of the middle column, and the age matrix filling that
column.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - placement
     - worst setup slack, SS, placement parasitics
     - +74.3 ps, TNS 0
   * - placement
     - utilization
     - 50.8% (10,295 um2 over a 20,248 um2 core)
   * - clock tree
     - mean register latency, SS
     - about 430 ps, with nine delay buffers ahead of the ungated branch
   * - clock tree
     - hold repair
     - 3,190 endpoints from -98 ps, 1,134 hold buffers, +1.9 ps after
   * - clock tree
     - utilization
     - 53.5% (10,821 um2)
   * - global route
     - overflow
     - 1,217 tracks (H 980, V 234 in the trial of the same floorplan)
   * - global route
     - worst setup slack, SS, functional
     - -268.2 ps, TNS -13.2 ns, 153 endpoints
   * - global route
     - worst hold slack, functional
     - -111.4 ps

The clock tree stage reports -218 ps of setup with the scan enable free,
which times the scan enable's fanout tree at the functional clock. Setup is
now judged and repaired with ``scan_en`` held at 0, as sign-off's functional
mode does, and hold is repaired with it free, so that the shift paths keep
their fixes.

The setup misses at global route are the pick: from a ready bit through the
age matrix and the slot encoder to the tag table's read address and the
completion buffers' address, all in the cycle of the pick::

   Startpoint: u_slots.slot_ready[8]$_SDFF_PN0_
   Endpoint: u_completion.u_tag_table.u_macro
   u_completion.u_tag_table.u_macro/raddr_in[2] (fakeregfile_64x64) 1662.17 1930.41 -268.24 (VIOLATED)
   u_completion.u_buffer_high.u_macro/addr_in[2] (fakeram7_64x256) 1782.46 1992.59 -210.13 (VIOLATED)
   u_issue.credits_used[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1628.70 1825.55 -196.85 (VIOLATED)

Placement estimated this path with 74 ps to spare, so the estimate is about
340 ps optimistic here, because the matrix's wires detour through its
congested column. The completion buffers' two extra clock buffers help them
(-210 ps against -268 ps at the unskewed tag table). Repair at global route
did not run: with overflow left, every move's incremental reroute ran the
rip-up rounds again, and neither repair_design nor a first setup pass ended
within 20 minutes. The flow now skips repair while overflow remains.

The pick path needs a change of architecture rather than of layout: a
register between the pick and the buffer addresses costs one cycle of the
completion latency (9 of the 9 allowed) and moves the buffer port's
look-ahead one cycle earlier, which the slice pipeline model must check
first. That is left open.

Detailed routing started from the saved global route and ended its first
pass with 20,749 violations (16,359 is the progress line before the pass's
final check). It was stopped early in the second pass, so its convergence is
not known; the
detailed route stage restarts from ``global_route.odb``. A copy limited to
three passes was started to bring up the finish and view stages, and its
figures are not recorded here. No GDS, extraction, view or sign-off run
exists yet for this slice.
