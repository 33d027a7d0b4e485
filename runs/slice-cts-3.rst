Slice clock tree with buffers moved to their loads
==================================================

The repeaters of slice-cts-2 cured the clock-pin slew but doubled the spread
of clock arrival at the registers, and hold repair then needed 648 buffers.
Measured as sign-off measures port budgets, from each register's latency
midway between early and late arrival, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - latency at SS (min, mean, max)
     - registers over 30 ps from the mean, SS and FF
     - worst clock-pin slew, TT
     - hold buffers
   * - slice-cts-1, stock tree
     - 319, 364, 396 ps
     - 410 and 14
     - 98.7 ps (48 pins over 60 ps)
     - 86
   * - slice-cts-2, repeaters over 50 um
     - 306, 369, 467 ps
     - 911 and 480
     - 54.1 ps
     - 648
   * - this run, buffers moved to their loads
     - 332, 369, 396 ps
     - 108 and 0
     - 63.5 ps (2 pins over 60 ps)
     - 179

The repeaters went onto the long trunk and branch wires of every tree that
crosses a macro, not only onto the leaves at fault, and added delay to those
branches after the builder had balanced them. This run instead moves each tree
buffer that stands more than 25 um from the middle of its loads to that middle
before legalization, 19 buffers in all::

   cts: clkbuf_2_2_0_u_issue.media_meta_clk moved 82.3 um to its loads
   cts: clkbuf_3_5__f_u_request.allocated_meta_clk moved 57.2 um to its loads

The long wire then lies ahead of the buffer, where it drives one input, and the
delay to the registers hardly changes. Repeaters over 50 um added after the
move (a fourth build) put 36 buffers into 21 nets, mostly on the lengthened
branch wires, and hold repair then needed 3,236 buffers with setup at -5.4 ps,
so that combination was dropped.

Timing after repair, with placement parasitics: setup +21.5 ps at SS
(``scan_en`` to ring-domain ``SE``, 1250 ps bound) and +24.1 ps on
``core_clk``; hold +12.1 ps at SS and -7.0 ps at FF after legalization, left
to the repair at global routing. Cell area with the macros is 10,825 um2, 58%
of the core.

Open: two registers of the allocation metadata tree read 63.5 ps at the
typical corner, because the middle of their loads lies near the completion
buffer's edge and legalization moved the buffer back out. Slew and skew with
routed parasitics are not known, since the slice does not route (slice-route-1).
