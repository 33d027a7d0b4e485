Slice ECO and fix stages on slice-route-13
==========================================

The ECO stage, both fix stages, the finish and the views ran through make on
the routed slice of slice-route-13 (flow of commit 22bcfe5 up to detailed
route), six threads. The fix stage ran the port skew repair of commit
211f870, and the views are those of commit c47544c. The layout picture is
``slice-eco-9.png``.

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, FF
     - slew pins, SS
   * - before the ECO stage, extracted
     - +51.6 ps
     - +0.7 ps
     - 178
   * - after repair, estimate
     - +51.6 ps
     - +10.2 ps
     - 0
   * - after the ECO stage's detailed route, extracted
     - +53.9 ps
     - +2.6 ps
     - 0
   * - first fix stage, extracted
     - +53.7 ps
     - +2.6 ps
     - 0

The ECO stage added 122 cells and resized 5; its detailed route from the
guides took 71 minutes and left no violation after 15 passes. The finished
area is 11,019 um2, 53% of the core.

The first fix stage read 2,507 port registers of ``core_clk`` at SS on the
extraction, with a mean of 355.6 ps and the worst 65.8 ps from it: 53 later
and 160 earlier than 52.5 ps. In two rounds it gave
``clkbuf_feed_0_repeat_0`` SLVT (384 late registers) and
``clkbuf_core_clk_early_0`` and ``clkbuf_feed_14_repeat_0`` RVT (160 early
registers, the request ingress data behind the early branch), which left
the worst 47.5 ps from the mean. No cell needed a faster or slower
threshold voltage for setup, hold or slew.

Own checks on the finished slice
--------------------------------

- ``scripts/check_floorplan.tcl`` on the final database: passed, 52.8%
  utilization (cells 4,326 um2 and macros 6,693 um2 over a core of
  20,882 um2, as the script counts them).
- ``make slvt-share-slice``: 1,846 of 29,624 standard cells SLVT, 6.23%
  against 35%, passed.
- ``make tech-fit`` on the final database: every fitted layer within 0.29%
  of extraction (M4 capacitance), passed.
- ``make slack-correlation LEVEL=isu_slice``: passed; the worst optimism is
  14.8 ps, setup at global route, and every other stage is pessimistic.
- ``make four-state-slice RESET_STAGE=final``: passed, 7 outputs over 800
  cycles after reset, none unknown.
- ``make scan-flush-slice``: passed, 5 chains flushed with 1,400 bits each.
- ``make clock-tree CLOCK_LEVELS=isu_slice``: failed at the typical corner,
  21 clock network pins over 60 ps, the worst 97.8 ps at
  ``clkbuf_macro_17/A`` (a macro leaf buffer within 60 um of its net's
  nearest pin, so without a repeater), then the feeders' first repeaters
  (76 to 85 ps); slice-fix-2 read 17 pins and 160.2 ps. SS and FF passed.

Sign-off
--------

``signoff run signoff/isu_slice.toml -j 8 --record`` on the finished slice
(48 minutes)::

    SIGNOFF PASS isu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met by 51.6 ps at SS and hold by 2.6 ps at FF; static IR drop is
0.46% on VDD and 0.37% on VSS against 0.75% (slice-eco-8: 0.890% and
0.760%); the clocks check passes, port skew included (the fix stage's own
figure 47.5 ps at SS, and 46.0 ps at TT and 46.4 ps at FF on the final
extraction by a scratch script); power at SS is 21.852 mW. An earlier whole
run on the same layout ended SIGNOFF FAIL only because the pending rows
``isu_slice:clocks`` and ``isu_slice:ir`` had nothing left failing under
them; the rows were removed and the run repeated.
