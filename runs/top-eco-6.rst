Top ECO and fix stages on the mended RTL
========================================

The top's ECO stage ran through make on the routed top of top-route-4, eight
threads, timing the slices through the views of the slice's first fix stage
(slice-fix-2), beside the slice's second fix stage. The top's first fix
stage read the same views, and its second stage, the finish and the
sign-off the finished slice's views. The layout picture is
``top-eco-6.png``.

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, FF
     - slew pins, SS
   * - before the ECO stage, extracted
     - -14.1 ps
     - +0.1 ps
     - 178
   * - after repair, estimate
     - +9.2 ps
     - +10.2 ps
     - 0
   * - after the detailed route, extracted
     - +7.6 ps
     - +8.9 ps
     - 21
   * - first fix stage (21 drivers to a faster threshold voltage)
     - +8.1 ps
     - +8.9 ps
     - 0
   * - second fix stage, on the finished slice's views
     - +11.6 ps
     - +8.9 ps
     - 0

Repair gave 212 new cells and resized 115; 27 nets over the slew limit after
``repair_design`` were repaired again by their span, most of them
``broadcast_data`` bits. The detailed route from the guides took 53 minutes
and left 3 violations from pass to pass:

- a short of ``net12999`` (``u_slice5`` and ``u_slice4`` ``req_data[5]``) with
  ``u_slice4`` on M6 at (269.05, 147.84) um, along the slice's right edge,
  where the slice's abstract is obstructed;
- two M2 spacing markers of ``net3033`` against the notch's obstruction at
  (319.13, 326.27) um, on the notch's left edge.

The second fix stage had no net over a limit, so it routed nothing and the
three markers stand. Keeping wires off the notch's edge and off the slices'
obstructed edges needs a change of the floorplan's blockages, which was
not made in this run.

Sign-off, without drc and gatesim, eight jobs (``signoff run
signoff/isu_top.toml --only ...``), which is no sign-off: lock, size,
structure, equiv, grid, macros, LVS, crossings, placement, power,
parasitics, electrical and corners passed; slack passed on every item, and
failed only on its pending row, which is removed. The rebuilt check found
no power source file, since the run was started outside ``make
signoff-top``. Routing, IR drop, clocks and the SDC checks were still
running when this record was written.

``make slvt-share-top``: 4,893 of 69,529 standard cells SLVT, 7.04% against
35%, passed. The other own checks of the top did not run on this layout.
