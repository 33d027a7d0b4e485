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
35%, passed.

Own checks
----------

The other own checks ran on this layout with the slice of slice-fix-2, in
a later session, beside the top's whole sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make four-state-top RESET_STAGE=final``
     - passed: 22 outputs over 800 cycles after reset, none unknown
   * - ``make scan-flush-top``
     - passed: 12 chains flushed with 10,752 bits each over 21,440 shift
       cycles
   * - ``make flat-timing``
     - failed: func setup at SS -36.2 ps (3 endpoints), func hold at FF
       -10.9 ps (48), shift hold at FF -11.0 ps (229), shift setup +212.6 ps;
       every miss crosses a slice boundary
   * - ``make clock-tree``
     - failed at TT: 33 clock network pins of the top over 60 ps (98.1 ps
       at ``clkbuf_port_83196/A``) and 17 of the slice (160.2 ps at
       ``clkbuf_feed_0_repeat/A``); SS and FF, which have no limit, passed
   * - ``make slack-correlation LEVEL=isu_top``
     - failed: at global route 19 of the 200 worst setup endpoints more
       than 25 ps optimistic, worst 57.5 ps
       (``u_merge_hub.u_drs_fifo.entry[755]``)
   * - ``make tech-fit`` on the top
     - failed: M6 capacitance 6.24% below extraction
   * - ``make check-floorplan-final``
     - top passed; slice failed on utilization, 56.0% against 54% within 2
       points

The flat timing's worst hold paths start at ``u_slice4``'s completion
registers and end at ``u_merge_lower_first``'s FIFO, where the top, timed
on the slice's views, read +8.9 ps at FF. On ``cpl_data[35]`` the fast
view gives 255.6 ps from the slice's clock pin to the port, and the flat
netlist about 232 ps (the flop's clock 178 ps after the pin, then its
clock-to-output, an inverter and the output buffer). A fast view written
in a trial with the clock transition of 14 ps that the top's trunk gives at
that pin, in place of the views' 60 ps, took the top's slack on that
endpoint from +12.2 to +8.3 ps, so the transition explains about 4 of the
23 ps and the rest was not found. Its setup misses are port paths
into the slices: ``scan_in[3]`` to the first register of ``u_slice0``'s
chain, and the media request ready inputs of slices 0 and 5 into their slot
registers.

The first flat timing run of shift mode read -4,647.5 ps of setup from
``scan_en`` to the ring node's registers, clocked by ring_clk: the shift
constraints declare ``scan_en`` on core_clk alone, and the bound of one
core period between the clocks then applied to it with its 4,000 ps budget.
The check now gives ``scan_en`` the ring_clk budget of the ring's own scan
inputs and times each clock's launch into its own registers only.

The first clock tree run stopped on ``net27192``, a core_clk net without
extraction. It is the output of ``wire27199``, a repeater that the flow
left without a load (the stage was not traced). The check now ends a
branch at a cell whose output net has no load and lists such cells.

Sign-off
--------

``signoff run signoff/isu_top.toml -j 10 --record`` on this layout, with
the slice's report of slice-fix-2 (3 h 39 min)::

    OPEN  routing      5 of 7 items passed, 13154 s
    SIGNOFF OPEN isu_top (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, faults, record

Every other check passed: bench, coverage, mutants, gate simulation, LVS,
DRC (5,466 s), slack (setup +11.6 ps at SS, hold +8.9 ps at FF, 74,986
timed endpoints), clocks, the SDC checks, IR drop and the level check.
Routing is open on its two markers under ``isu_top:routing``. Power at SS
is 194.36 mW. ``make ir-share`` on the two reports: 1.344% on VDD and
1.100% on VSS against 2.5% (slice 0.611% and 0.459%, top 0.734% and
0.640%), passed.
