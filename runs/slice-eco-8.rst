Slice ECO, fix stages and finish on slice-route-12
==================================================

The ECO stage, both fix stages, the finish and the views ran through make
on the routed slice of slice-route-12 (flow of commit 4f092b1), on six
threads, beside the top's global and detailed route on eight. The layout
picture of the finished slice is ``slice-eco-8.png``.

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, FF
     - slew pins, SS
     - router violations
   * - detailed route, extracted (slice-route-12)
     - +22.5 ps
     - -16.3 ps
     - 117
     - 0
   * - ECO stage after repair, estimate
     - +25.4 ps
     - +10.0 ps
     - 0
     -
   * - ECO stage before its second repair, global route's estimate
     - +151.0 ps
     - -23.3 ps
     - 0
     -
   * - ECO stage after its detailed route, extracted
     - +4.0 ps
     - +6.1 ps
     - 3
     - 0 after 9 passes (66 min)
   * - first fix stage, threshold voltages only
     - +10.6 ps
     - +5.8 ps
     - 0
     - 0 (no wire moved)
   * - second fix stage
     - +14.6 ps
     - +5.8 ps
     - 0
     - 0 (no net to route again)

The ECO stage added 281 cells (73 buffers of repair_design, 6 repeaters by
span on nets up to 1.40 times the slew limit, and 202 hold buffers) and
resized 6, then routed every signal net again from its guides. The
first fix stage gave 27 clock cells above the late port registers and the
drivers of the three slew pins a faster threshold voltage (55 swaps in all,
with the clock gates above the port registers); no logic cell needed one for
setup and none a slower one for hold. The second fix stage found nothing to
repair.

The finished slice holds 11,056 um2 of cells and macros on a core of
20,882 um2 (52.9%). The finish read 38 of 6,939 clock network pins over
60 ps, worst over the corners; sign-off judges clock slew at TT.

Sign-off
--------

``signoff run signoff/isu_slice.toml -j 6 --record`` on the finished slice
ended SIGNOFF FAIL: 27 checks passed, slack (setup +13.4 ps at SS, hold
+5.8 ps at FF), DRC, LVS, gate simulation and routing among them, and two
failed:

- ``ir``: static drop 0.890% on VDD and 0.760% on VSS against 0.75%, at one
  spot right of the tag table's upper right corner (257.6, 52.1 um, at
  ``clkbuf_macro_16`` and ``hold17899``). Binned by 10 um columns, every
  other column of the slice stays under 0.52%. The M5 and M6 straps there
  stand at their regular 5.4 um pitch (read from the database). slice-fix-2
  read 0.611% and 0.459%.
- ``clocks``: port skew of ``core_clk`` 72.2 ps at SS (70.0 at TT, 70.2 at
  FF) against 62.5 ps, 485 of 2,507 port registers over at SS. The latest
  are the request ingress registers at the top port: ``ingress_data``
  (mean 412 ps), ``ingress_dpa`` (428 ps) and ``ingress_tag`` (436 ps),
  against a mean over all port registers of 378.6 ps. The first fix stage
  gave the clock cells above them a faster threshold voltage in six rounds
  and stopped at 78.9 ps from its own mean, with no cell above them left to
  speed up.

Own checks on the finished slice:

- ``make slack-correlation LEVEL=isu_slice``: passed; every stage is
  pessimistic against the routed slice, worst -5.5 ps (hold at global
  route).
- ``make tech-fit`` on the final database: failed, M5 capacitance of the
  set-up 5.02% above extraction over 396 nets; the other layers lie within
  2.91%.
- ``make slvt-share-slice``: 1,910 of 30,024 standard cells SLVT, 6.36%
  against 35%, passed.
- ``scripts/check_floorplan.tcl`` on the final database: passed, 52.9%
  utilization.

The late ingress registers hang under the feeder ``clkbuf_feed_12``, which
the tree stage put on the tree's first level (``clkbuf_1_1_0_core_clk``)
through its repeater ``clkbuf_feed_12_repeat``. On the final database at SS
that repeater takes 96.4 ps over its long wire, where the feeder placement
counts one tree stage for a repeater, and ``u_request.ingress_data[281]`` is
clocked at 420.2 ps against 334.3 ps for ``u_completion.cpl_data[10]``.
