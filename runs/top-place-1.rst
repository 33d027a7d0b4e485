Top placement
=============

The top was placed on its L-shaped outline with the eight slices from the
placed slice's abstract, from the synthesis after the merge revision (41,240
cells). The slices are timed through a placement-stage view without clock
insertion, so paths into and out of them are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 601.35 x 540 um, notch 300.68 x 270 um (25.0%)
   * - placed cells, taps aside
     - 52,891 (7,862 um2), 13,611 taps
   * - port buffers
     - 4,843 inputs, 5,124 outputs
   * - worst setup slack, SS, placement parasitics
     - +63 ps
   * - total negative slack
     - 0

The first placement, from the first top netlist (51,024 logic cells), ended
at -1,622 ps worst slack with global placement in routability mode, whose
overflow stalled near 0.78 on the L outline after its last inflation round.
The top is now placed by timing alone and the notch's placement blockage is
dropped, because the outline already excludes the notch. The picture shows
the spine beside the notch, the hub under the corner and the port buffers
in the media strips.

Not checked: routing congestion (no routability estimate, no global route),
and timing inside the slices through the top.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - WNS (ps)
     - TNS (ns)
   * - first placement
     - first top RTL
     - -1,622
     - -9,431
   * - top-place-1
     - merge revision
     - +63
     - 0
