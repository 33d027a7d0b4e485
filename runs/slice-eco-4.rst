Slice ECO stage with the second repair, through the make flow
==============================================================

``make gds-slice views-slice`` at commit 7fc60af on the route stage's
database of slice-route-10, six threads: the ECO stage with its second
repair on the global route's estimate and without route repair, then the
fix stage, the finish and the views. The sign-off followed on six jobs
(``signoff run signoff/isu_slice.toml -j 6 --record``). The layout
picture is ``slice-eco-4.png``.

ECO stage
---------

From the stage's log (``build/isu_slice/eco.log``)::

   before, extracted         setup -234.4 ps SS   hold -3.9 ps FF   508 slew pins SS
   after repair, estimated   setup  +24.8 ps SS   hold +10.0 ps FF    4 slew pins SS
   301 new cells, 11 resized; 606 nets to route again (global route: 1,164 nets routed)
   before the second repair, global route's estimate: 38 slew pins SS, 19 FF
   second repair: 20 nets over a limit repaired, 0 left unjudged; 32 new cells, 52 nets
   detailed route: 20 passes, 7,314 s, 16 router violations left
   after, extracted          setup   +7.0 ps SS   hold +1.9 ps FF    37 slew pins SS, 13 FF

The router's violations as it reported them, pass by pass::

   28,665  10,178  9,089  4,164  3,197  2,720  2,550  2,378  2,200  1,779
   1,112  606  409  312  216  158  157  157  44  24  16

With route repair gone the stage took about 2 h 15 min, against about
3 h 20 min on slice-eco-3 and slice-fix-1.

Fix stage
---------

Port register skew on the stage's own timing: 74.9 ps from the mean at SS,
then 63.1 ps after ``clkbuf_feed_12_repeat`` and 51.8 ps after
``clkbuf_feed_12`` went to SLVT, as on slice-fix-1. Slew: 37 pins over at
SS, then 22 after 13 drivers went to a faster threshold voltage (13 at TT,
10 at FF).

Sign-off
--------

``SIGNOFF FAIL isu_slice (not signed off): 25 passed; failed: drc, lvs;
open: routing, electrical``. Among the passes:

- slack: setup +20.8 ps at SS (``media_rsp_valid`` to
  ``u_response.u_data_gate.u_icg_copy5/ENA``), hold +1.8 ps at FF;
- clocks: core_clk port register skew 55.7 ps at SS, 57.6 ps at TT and
  59.1 ps at FF against 62.5 ps; clock pin slew 50.0 ps at TT;
- IR drop 0.484% on VDD and 0.489% on VSS against 0.75%; bench, mutants,
  coverage, gate-level simulation and equivalence.

The misses:

- routing: 16 violations, 15 of them in the age matrix at x = 112 to 116 um,
  y = 31 to 48 um (shorts on M2 and M3, end-of-line keep-outs on M2 and
  M4, cut spacing on V3 and V4), and one M3 spacing to VSS at
  (153.7, 63.7) um. The violation at the macro's edge of slice-fix-1 is gone;
- LVS: the 4 shorts among them (``u_age_pick.elder[3471]`` to
  ``elder[3507]``, ``net6218`` to ``net6268``, and two onto
  ``u_age_pick.elder[4084]``);
- DRC: M4.S.1 and M4.S.2 twice each and V4.S.1-2-3 once, at the same
  places;
- slew: 22 pins over the 320 ps limit at SS (worst ``wire13908/A``,
  0.669 ns), 13 at TT, 10 at FF, against 42, 35 and 33 on slice-fix-1.

Causes read after the run
-------------------------

Slew. The seven nets over the limit after the fix stage, with their worst
slew at SS on the global route's estimate of the database before the
detailed route (``eco_global_route.odb``) and on the extraction after it:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins, span
     - Global route
     - Extracted
   * - ``net13902``
     - ``wire13909`` (BUFx16f)
     - 2, 99 um
     - 594 ps, 57.1 fF
     - 678 ps, 54.9 fF
   * - ``net13833``
     - ``wire13840`` (BUFx16f)
     - 3, 103 um
     - 490 ps, 42.3 fF
     - 499 ps, 38.8 fF
   * - ``net6085``
     - ``place6086`` (BUFx3)
     - 15, 79 um
     - 294 ps, 28.2 fF
     - 394 ps, 31.8 fF
   * - ``net8529``
     - ``place8530`` (BUFx5)
     - 17, 121 um
     - 244 ps, 43.3 fF
     - 368 ps, 46.7 fF
   * - ``net6016``
     - ``place6017`` (BUFx5)
     - 10, 110 um
     - 307 ps, 36.5 fF
     - 335 ps, 36.9 fF
   * - ``_13241_``
     - ``_24327_`` (INVx3)
     - 17, 108 um
     - 223 ps, 28.2 fF
     - 325 ps, 32.6 fF
   * - ``net7831``
     - ``place7832`` (BUFx3)
     - 2, 167 um
     - 260 ps, 40.4 fF
     - 342 ps, 46.2 fF

Two findings follow. First, ``net13902`` and ``net13833``, whose drivers
the ECO's repair had added, were already over the limit on the estimate
after the second repair's own global route: the stage judges the second
repair before that route and not after it. A trial on
``eco_global_route.odb`` found 6 pins over on the estimate there, and a
further round of the same repair (30% margin, 6 nets, 11 new cells) took
them to 0, with no pin over in the round after. Second, on the other five
the extraction is 9 to 51% over the global route's estimate of slew while
the wire load grows only 1 to 16%: the detailed route gives these nets,
which cross the age matrix, more resistance than their guides promise.
A repair on the estimate needs a margin of that size where nets cross the
matrix.

Routing. The route stage's own detailed route of the same placement
converged to 0 violations after sixteen passes in 44 minutes, its later
passes taking about a minute each. This stage's took twenty passes and
122 minutes, its passes from the fourth to the seventeenth taking 4 to 8
minutes each, and left 16, all but one in the age matrix. The stage changes more than its own
nets there: between the route stage's guides and the guides before this
stage's detailed route, 841 nets that both hold have new guides, against
the 606 and 52 nets that the repairs changed (333 of those nets are new),
and most of them start in the age matrix's bins (x = 100 to 120 um,
y = 20 to 60 um: 205 nets). The incremental global route thus reroutes
nets round the matrix to make room for the changed ones, and the
matrix, which the route stage routes with little room to spare, then does
not converge. Of the 333 new cells few stand in the matrix (23 in x = 100 to
140 um, y = 20 to 50 um), so the cells themselves are not the cause.

Trial: the route stage's guides put back
----------------------------------------

A trial loaded the database before this stage's detailed route
(``eco_global_route.odb``), put the route stage's guides back on the 544
nets whose connections, cells and masters the ECO had not changed but
whose guides the incremental global route had changed (29,707 others had
kept them, and 660 were the ECO's own), and ran the same detailed route on
six threads. Its violations by pass::

   26,688  9,017  8,394  2,787  1,957  1,571  1,422  1,256  918  727
   276  121  110  103  31  26  26  26  17  16  14

It took 50 minutes against 122, and of its 14 violations 3 lie in the age
matrix (against 15: a short between two ``u_age_pick.elder`` nets and two
M3 spacings to VDD). The other 11 lie at x = 251 to 256 um by the
top-facing port: 7 end-of-line rules on M2 at the pins of
``u_ring_node.ring_out_data[4]`` and ``u_request.allocated_dpa[1]``, and
four M3 spacings or shorts of signal wires against VDD and VSS
wires. The ECO stage now puts the guides back
before its detailed route (commit be369f0).

Next
----

- The age matrix's column needs routing room: the demand against capacity
  over the matrix has to be derived again (the floorplan's margin of 15%
  under capacity has not been measured there since slice-route-10), so
  that both the route stage and the ECO stage's reroutes fit.
- The second repair is to be judged again after its own global route, and
  repeated until the estimate is clean, with a margin from the spread
  measured above for nets that cross the matrix.
