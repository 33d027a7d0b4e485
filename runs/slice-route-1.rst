Slice global route overflow
===========================

Global routing of the slice after the clock tree (slice-cts-2) overflowed, and
the flow stopped before detailed routing. Signals route on M2 to M6 and clocks
on M4 to M6. The layer adjustments keep half of M2 for pin access and reduce
M3 by 0.3, M4 by 0.2, and M5 and M6 by 0.1::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   route: global route failed: GRT-0116

The congestion report beside the database (``route_congestion.rpt``) lists
11,647 GCells over capacity, with 22,005 tracks of horizontal and 2,347 of
vertical overflow. The picture marks them: nearly all the horizontal overflow
lies in the columns of the two inner 64x256 macros (``u_write_buffer_high`` at
x = 70 to 103 um and the completion buffer's ``u_buffer_low`` at x = 140 to
173 um), over the full height of the slice. The vertical overflow lies at the
upper ends of the two 16 um pin channels, where 1,042 macro pins leave the
channel.

Cause
-----

Horizontal wires can cross a 64x256 column only on M6 over the macro, which
closes M1 to M4 up to y = 47.3 um, and on M2, M4 and M6 in the 32 um above it.
That is about 2,450 tracks before any adjustment, and 1,855 with the flow's.
The placed nets crossing the line x = 150 um number 2,215 by their bounding
boxes alone. Counted on the placed database and traced through the
repeaters, the largest groups are the request and response data::

   385  media_rsp_data ports to u_response.response_data
   293  u_request.ingress_data to u_request.allocated_data
   144  u_response.response_data to u_completion.u_buffer_low

Because the media port is on the left edge and the top-facing port on the
right, the request data (512 bits, into the write buffer and out at the media
port) and the response data (512 bits, into the completion buffer and out as
the completion) both cross every vertical line between the macro pairs. With
the tags, addresses and the logic placed above the two inner macros, the demand
there is above what the column holds. No setting of the global router removes
this. With every adjustment taken to the least that the kit's pin access allows
(M2 0.3, M3 0.2, M4 to M6 none) the same columns still overflowed, as the
router's own tables show for the first clock tree:

.. list-table::
   :header-rows: 1

   * - adjustments M2, M3, M4, M5, M6
     - M2
     - M3
     - M4
     - M5
     - M6
     - total overflow
   * - 0.5, 0.3, 0.2, 0.1, 0.1 (the flow's)
     - 10,079
     - 1,383
     - 20,728
     - 3,048
     - 12,506
     - 47,744
   * - 0.3, 0.2, 0, 0, 0
     - 643
     - 60
     - 1,072
     - 102
     - 1,125
     - 3,002

The second row leaves M4 and M6 at 61% and 70% average use with the overflow
in the same two columns, and detailed routing would have to fill those layers
to the last track there, so it was not tried.

Fix
---

The fault lies in the floorplan and cannot be repaired after placement. At
the flow's adjustments the inner macro columns need about 600 more horizontal
tracks, which is about 15 um more height above the macros, or as many nets
fewer across them. The 1,024 data bits cross every column once and cannot be
reduced without moving a port, so the saving must come from the other logic
placed above the two inner macros (age matrix, slot state and completion
control), for example with partial placement blockages there that move it
toward the macro-free ends and the register-file channel. The slice height is
fixed at 80 um by the top's column of six slices, so a taller slice changes
the top's outline.

Not checked: timing with global-route parasitics, detailed routing, DRC,
extraction and every layout check of sign-off, since no routed database
exists. The first attempt at this stage, on the first clock tree, had not
left global routing after 15 minutes because of the tree's non-default rules
(slice-cts-1).
