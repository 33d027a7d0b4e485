Slice ECO stage with repeaters by span and a longer detailed route
==================================================================

``make gds-slice views-slice`` at commit 83ac261 on the route stage's
database of slice-route-10, six threads, then the sign-off on six jobs
(``signoff run signoff/isu_slice.toml -j 6 --record``). The layout picture
is ``slice-eco-6.png``.

Causes read first
-----------------

The three slew pins of slice-eco-5. The nets ``net13902`` and
``net13833`` were not made by the ECO stage, as the record of slice-eco-5
read them: both are in the route stage's database, with their drivers
``wire13909`` and ``wire13840`` (``BUFx16f_ASAP7_75t_R``) at the same places,
and the extraction before the ECO stage gives them the same load as the one
after it (``net13902``: 53.9 fF before and after, 9.6 kohm of wire). The
route stage had routed ``net13902``, two pins 99 um apart, over about
280 um, mostly on M2 and M3, so its far pin read 655 ps against the 320 ps
limit before the ECO stage started. ``repair_design`` on the extraction
left it so: it places a net's repeaters by its Steiner tree and judges them
on the placement estimate, which does not see the detour. The stage's log
showed 4 pins over the limit after that repair, and no later step judged
them on the extraction.

The stage's own estimate after its second repair. Rerunning the stage up
to the end of its second repair and printing the slew at those pins gave
11.1 ps at ``wire13908/A``, the driver's own slew, so the estimate had no
wire on the net at all; estimating again, after a placement estimate, and
after ``write_guides`` and ``read_guides`` changed nothing. A new session
that reads the same database and estimates from its guides gives 594 ps
there, and +23.8 ps of setup at SS where the stage's own estimate read
+158.9 ps. The stage's figures after its global routes therefore cover the
nets that it routed again and no other.

The second repair's global route. In slice-eco-5 each round started the
router's incremental mode after its repair. The round's global route then
routed nothing: the log shows no ``GRT-0009`` line for it, no demand on any
layer, and ``EST-0026`` (no route to pin) for the new buffers' inputs, so
the estimate after it saw no pin over a limit. The first make of this
change, which repaired one net more before that round, stopped on its own
check that every net has a guide: ``_03391_``, a net whose cell the round
had resized, had had its guides cleared and was never routed again. A
trial that resized ``place7822`` after starting the incremental mode, or
disconnected and connected a pin of the net, rerouted 0 nets too.

Changes
-------

In ``flow/common/eco.tcl`` and ``flow/common/eco_procs.tcl``:

- After ``repair_design``, each net still over the slew limit on the
  extraction gets a repair with repeaters at most its span times the square
  root of 0.8 of the limit over its slew apart (``eco_repair_by_span``).
- Each round of the second repair judges on the estimate after the previous
  global route, then starts the router's incremental mode, repairs on the
  placement estimate (by span for the nets over the slew limit) and routes
  what changed. The round's route now reports ``rerouting 35 nets``.
- The detailed route runs up to 64 passes, the router's default, and stops
  once clean.

Trial: more passes on slice-eco-5's database
--------------------------------------------

The detailed route alone, from slice-eco-5's ``eco_global_route.odb`` with
the stage's settings and 64 passes, six threads, repeats slice-eco-5's
passes to the twentieth (14 violations) and goes on::

   13  13  12  12  13  13  2  2  2  2  2  0

It was clean after the 33rd pass, in 50 minutes in all, the thirteen passes
after the twentieth taking about five.

ECO stage
---------

From the stage's log::

   before, extracted         setup -234.4 ps SS   hold -3.9 ps FF   508 slew pins SS
   repair of detoured nets   net13902 (2.10 times the limit, span 99.4 um, repeaters 61.4 um apart),
                             net13833 (1.56, 102.9 um), net7720 (1.46, 102.8 um), net8220 (1.01, 53.5 um)
   after repair, estimated   setup  +24.8 ps SS   hold +10.0 ps FF    0 slew pins
   305 new cells, 11 resized; 614 nets to route again
   second repair, round 1: 17 nets over the slew limit repaired by span, 18 new cells, 35 nets rerouted
   second repair, round 2: no net over a limit on the estimate
   the route stage's guides put back on 566 nets that the ECO left alone
   detailed route: 28 passes, 4,658 s, 0 violations
   after, extracted          setup  +22.3 ps SS   hold +8.2 ps FF     4 slew pins SS, 0 FF

The detailed route by pass::

   26,565  9,551  8,970  3,584  2,504  2,180  1,878  1,691  1,516  1,272
   891  607  390  196  169  121  52  98  20  13  9  9  2  1  1  1  1  0

Fix stage
---------

Port register skew on the stage's own timing: 64.4 ps from the mean at SS,
55.2 ps after ``clkbuf_feed_12_repeat`` and ``clkbuf_5_28__f_core_clk`` went
to SLVT, 50.7 ps after ``clkbuf_leaf_135_core_clk`` did. Slew: 4 pins over
at SS, 1 after two drivers went to SLVT; the one left, ``_15197_/A`` on
``net7985`` (145 um from ``place7986``, already ``BUFx3_ASAP7_75t_SL``), read
325 ps. Setup +24.2 ps at SS, hold +8.2 ps at FF.

Sign-off
--------

``SIGNOFF FAIL isu_slice (not signed off): 26 passed; failed: routing, lvs;
open: electrical``. Routing and LVS failed only on their pending rows, under
which nothing fails any more:

- routing: 0 violations, 0 opens and 0 shorts in 30,901 signal nets
  (14 violations on slice-eco-5);
- LVS: 0 shorts, 0 opens (2 shorts on slice-eco-5);
- slack: setup +24.6 ps at SS (``media_rsp_valid`` to
  ``u_response.u_data_gate.u_icg_copy5/ENA``), hold +8.0 ps at FF
  (``media_rsp_data[220]`` to ``u_response.response_data[220]``);
- clocks: core_clk port register skew 54.1 ps at SS, 50.0 ps at TT and
  51.2 ps at FF against 62.5 ps; clock pin slew 49.2 ps at TT;
- IR drop 0.474% on VDD and 0.481% on VSS against 0.75%; DRC, bench,
  mutants, coverage, gate-level simulation, equivalence and power pass.

The miss of that first run: slew, 1 pin over the limit at SS (``_15197_/A``, 0.3252 ns
against 0.32), none at TT or FF, none over capacitance.

The rows ``isu_slice:routing`` and ``isu_slice:lvs`` are removed from
signoff/pending.

Trial: a larger drive on the last net
-------------------------------------

From the fix stage's database, ``place7986`` went from ``BUFx3`` to
``BUFx5_ASAP7_75t_SL`` with the incremental global route started before
the change; legalization moved no cell, the two nets of the cell were
routed again globally, and the detailed route on the routed database was
clean after two passes (13 violations, then 0) in 468 s.

Fix stage with larger drives, and the sign-off
----------------------------------------------

``make gds-slice views-slice`` at commit b37e1a7 (the fix stage's larger
drives; its header comment changed at commit ff55a0f before the make that
built the final databases) reran the fix stage, the finish and the views on
the ECO database above. The fix stage's log::

   after the threshold voltages, extracted   setup +24.2 ps SS   hold +8.2 ps FF   1 slew pin SS
   place7986 BUFx3_ASAP7_75t_SL -> BUFx5_ASAP7_75t_SL; 0 moved by legalization, 2 nets routed again
   detailed route: 13, then 0 violations
   after the larger drives, extracted again  setup +24.2 ps SS   hold +8.2 ps FF   0 slew pins

``signoff run signoff/isu_slice.toml -j 6 --record`` on the result, in
about 25 minutes: ``SIGNOFF PASS isu_slice: 29 passed; not applicable:
frozen, antenna, levels, faults, record``. Its figures:

- slack: setup +24.6 ps at SS (``media_rsp_valid`` to
  ``u_response.u_data_gate.u_icg_copy5/ENA``), hold +15.2 ps at SS and
  +8.0 ps at FF (``media_rsp_data[220]`` to ``u_response.response_data[220]``);
- electrical: no pin over the slew limit, the worst ``_16212_/B`` at
  0.314 ns at SS, against 0.32;
- clocks: core_clk port register skew 54.1 ps at SS, 50.0 ps at TT and
  51.2 ps at FF against 62.5 ps; clock pin slew 49.2 ps at TT against 60;
- routing: 0 violations, 0 opens and 0 shorts in 30,901 signal nets; LVS 0
  shorts and 0 opens; DRC clean on the rules that it judges;
- IR drop 0.474% on VDD and 0.481% on VSS against 0.75%.

The PASS is that of the slice's ECO, fix and later stages rebuilt by make on
the route stage's database of slice-route-10, which the cache kept; it is
not a clean ``make signoff``.

``make tech-fit`` on the final database (run slice-eco-6) misses on one
layer: M2 capacitance +5.40% in the set-up against the extraction, where
5% is allowed; M3 +2.27%, M5 +3.75%, M6 +3.32%, every resistance within
0.52%.
