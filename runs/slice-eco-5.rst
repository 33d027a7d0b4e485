Slice ECO stage with the route stage's guides put back, through the make flow
============================================================================

``make gds-slice views-slice`` at commit be369f0 on the route stage's
database of slice-route-10, six threads: the ECO stage now runs its second
repair in rounds and puts the route stage's guides back on the nets that it
leaves alone before its detailed route (slice-eco-4 and its trial give the
reasons); then the fix stage, the finish and the views. The sign-off
followed on six jobs (``signoff run signoff/isu_slice.toml -j 6
--record``). The layout picture is ``slice-eco-5.png``.

ECO stage
---------

From the stage's log (``build/isu_slice/eco.log``)::

   before, extracted         setup -234.4 ps SS   hold -3.9 ps FF   508 slew pins SS
   after repair, estimated   setup  +24.8 ps SS   hold +10.0 ps FF    4 slew pins SS
   301 new cells, 11 resized; 606 nets to route again
   second repair, round 1: 20 nets repaired, 32 new cells, 52 nets
   second repair, round 2: no net over a limit on the estimate
   the route stage's guides put back on 544 nets that the ECO left alone
   detailed route: 20 passes, 2,870 s, 14 router violations left
   after, extracted          setup  +18.2 ps SS   hold +8.9 ps FF     4 slew pins SS, 3 FF

The second round changed nothing, so the detailed route is the trial's of
slice-eco-4, pass for pass::

   26,688  9,017  8,394  2,787  1,957  1,571  1,422  1,256  918  727
   276  121  110  103  31  26  26  26  17  16  14

Against slice-eco-4: the detailed route took 48 minutes against 122, and
the pins over the slew limit after it fell from 37 to 4 at SS, since the
nets that the incremental global route had moved now keep the routes that
the first repair judged on the extraction.

The 14 router violations: 3 in the age matrix (a short between
``u_age_pick.elder[1149]`` and ``elder[1594]`` on M3 at (113.8, 35.2) um and
two M3 spacings of ``net5969`` to VDD at (116.1, 47.2 and 47.8) um), and 11
by the top-facing port at x = 251 to 256 um: 7 end-of-line rules on M2 at the
pins of ``u_ring_node.ring_out_data[4]`` and ``u_request.allocated_dpa[1]``,
three M3 spacings to VSS and one M3 short to VDD.

Fix stage
---------

Port register skew on the stage's own timing: 66.2 ps from the mean at SS,
then 57.0 ps after ``clkbuf_feed_12_repeat`` and ``clkbuf_5_28__f_core_clk``
went to SLVT, and 50.8 ps after ``clkbuf_leaf_135_core_clk`` did. Slew: 4 pins
over at SS, 3 after six drivers went to a faster threshold voltage (3 at TT
and FF). Setup +20.7 ps at SS, hold +7.0 ps at FF.

Sign-off
--------

``SIGNOFF FAIL isu_slice (not signed off): 25 passed; failed: drc; open:
routing, lvs, electrical``, where DRC fails only on its pending row, under
which nothing fails any more. Among the passes:

- slack: setup +21.4 ps at SS (``media_rsp_valid`` to
  ``u_response.u_data_gate.u_icg_copy5/ENA``), hold +7.2 ps at FF
  (+1.8 ps on slice-eco-4);
- clocks: core_clk port register skew 53.9 ps at SS, 51.4 ps at TT and
  52.6 ps at FF against 62.5 ps; clock pin slew 49.5 ps at TT;
- DRC: no marker in the rules that it judges (5 on slice-eco-4);
- IR drop 0.476% on VDD and 0.488% on VSS; bench, mutants, coverage,
  gate-level simulation, equivalence and power.

The misses:

- routing: the 14 router violations above;
- LVS: 2 shorts among them, ``u_age_pick.elder[1149]`` to ``elder[1594]``
  on M3 at (113.8, 35.2) um and VDD to ``net10052`` on M3 at
  (251.0, 18.1) um (4 on slice-eco-4);
- slew: 3 pins over the 320 ps limit at every corner, the worst
  ``wire13908/A`` (0.655 ns at SS) and ``place6975/A`` (0.481 ns), on the
  nets ``net13902`` and ``net13833`` whose drivers the ECO's repair added
  (22 pins at SS on slice-eco-4). On the estimate of a new session they were
  over the limit before the detailed route too (594 and 490 ps at SS, from
  ``eco_global_route.odb`` on slice-eco-4), while the stage's own estimate
  after its second round saw no pin over.

Next
----

- The two slew nets: judge the second repair on the estimate that the
  database's guides give, as a new session reads them, or repair those
  nets on the extraction after the detailed route.
- The 14 router violations, 11 of them now by the top-facing port rather
  than in the age matrix: read the pin access of
  ``u_ring_node.ring_out_data[4]`` and ``u_request.allocated_dpa[1]`` and
  the M3 wires against the supply there before the detailed route.
