Slice fix stages on the ECO database of slice-eco-7
===================================================

The two fix stages ran through make on the ECO database of slice-eco-7
(fix stages of commits 5cebbc6 and 018528d), six threads, followed by the
finish, the views and the sign-off. The layout picture is
``slice-fix-2.png``.

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, FF
     - slew pins, SS
     - router violations
   * - ECO stage, extracted (slice-eco-7)
     - -72.8 ps, 19 endpoints
     - -1.8 ps
     - 14
     - 0
   * - first fix stage, threshold voltages only
     - +10.3 ps
     - +5.9 ps
     - 3
     - 0 (no wire moved)
   * - second fix stage, after the route and threshold voltages
     - +13.3 ps
     - +6.3 ps
     - 0
     - 0 after 43 passes

The first stage gave 76 logic cells on the failing paths a faster threshold
voltage in three rounds (47, 19 and 10 cells), all on the completion path's
age pick, and none was held back by its hold slack. The worst path of
slice-eco-7 ran from ``u_slots.slot_ready[47]`` through the age matrix to
``u_completion.release_slot[4]``, and its cells had 110 ps or more of hold
slack at FF, the tree stage's hold buffer ``hold16957`` (HB4xp67, 92.8 ps)
among them, whose own hold slack was 157.7 ps. The one hold miss
(``u_request.ingress_data[370]`` to ``u_request.allocated_data[370]``,
-1.8 ps) was mended by giving the launching register RVT in place of LVT.
Clock cells above the late port registers and the drivers of 11 nets over
the slew limit also took faster threshold voltages, as in slice-fix-1.

The three nets left over the slew limit are wire-bound. Each is a ``BUFx3``
hold buffer about 47 um from its one ``INVx1`` load (``net15899``,
``net16636``, ``net16398``; 433 ps at SS at the load of ``net16636``). With the
larger master in place the extraction gives 1.19 to 1.26 times the limit, so
each got one repeater by span. The route among the old wires stopped with
DRT-1231 at ``u_completion.cpl_data[223]$_DFF_P_/SE``, as in slice-eco-7,
and every net was then routed again from its guides: 27,633 violations
after the first pass, 163 after the fifteenth, one from the 40th to the 42nd
(a V3 cut spacing in the age matrix) and none after the 43rd, in 1 h 52 min
on six threads beside the top's ECO stage. Setup and hold moved by under
4 ps over that route.

In an earlier trial of the same stage, the route among the old wires was
retried after each DRT-1231 with the named pins' nets removed. It named
``net12757`` and ``net12649`` (scan enable branches) and then
``u_age_pick.elder[2416]`` (a scan input), as in slice-eco-7. With every
net on those cells removed, a clock leaf among them, its fourth attempt
stood at 101 violations round them from the first pass to the 64th. Putting
the ECO stage's guides back on untouched nets changed none of them. That
retry is no longer in the flow.

The finish read 30 of 6,935 clock network pins over 60 ps, worst over the
corners (164.3 ps at ``clkbuf_feed_0_repeat/A`` at SS); sign-off judges
clock slew at TT.

Own checks on this layout:

- ``make slvt-share-slice``: 1,991 of 32,139 standard cells SLVT, 6.19%
  against 35%, passed.
- ``make four-state-slice RESET_STAGE=final``: 7 outputs over 800 cycles
  after reset, none unknown, passed.
- ``make scan-flush-slice``: 5 chains flushed with 1,400 bits each over
  2,736 shift cycles, passed.
- ``make slack-correlation LEVEL=isu_slice``: passed. Worst optimism 13.2 ps
  at placement (``u_slots.slot_waiting[31]``), none over 25 ps at any stage.
- ``make tech-fit`` on the final database: every fitted layer of the set-up
  within 5.0% of extraction, passed (slice-eco-6 had missed on M2
  capacitance by 5.40%).

Sign-off
--------

``make signoff-slice`` (six jobs): ``SIGNOFF FAIL isu_slice (not signed
off): 29 passed; failed: record``. Every check of the layout passed (slack
+13.3 ps setup at SS and +6.3 ps hold, electrical, routing, LVS, DRC, IR
drop, clocks, power 21.97 mW); the record check failed because the run was
made without ``--record``, so the figures of this layout were not yet in
``runs/signoff.csv``. The first sign-off run of the session stopped on the
memories' missing views (``build/tech/macros``), which ``signoff-slice``
now builds first.

``signoff run signoff/isu_slice.toml -j 6 --record`` on the same layout:
``SIGNOFF PASS isu_slice: 29 passed; not applicable: frozen, antenna,
levels, faults, record``. It wrote 42 figures to ``runs/signoff.csv``,
among them setup slack 0.013328 ns, hold slack 0.00632 ns, 26,652 timed
endpoints, 10 exceptions over 528 endpoints, cell area 4,559.8 um2 and
power 21.965 mW.
