ECO stage on the routed slice of slice-route-10: full detailed route
==================================================================

These runs took the ECO stage (``flow/common/eco.tcl``) on the routed
slice of slice-route-10 (extracted setup -234.4 ps at SS, hold -3.9 ps at
FF, 508 pins over the slew limit at SS) through the make flow, six
threads. They follow slice-eco-2, where the incremental detailed route
among the old wires did not converge.

Change: the detailed route starts again from the guides
-------------------------------------------------------

After the incremental global route the stage now removes every signal
wire and runs the full detailed route from the guides, those of the route
stage on the nets that the ECO left alone and the incremental global
route's on the others, as the route stage does from its own global route
(slice-route-10: 24,141 violations after the first pass, 0 after the
sixteenth, 44 minutes). On the top the same change converged to 9
violations in twenty passes (top-eco-2).

Run 1: with the feeder rebalance
--------------------------------

The stage still moved the repeater of feeder 12 to the clock entry net
(``flow/slice/rebalance.tcl``). Repair then met 224 endpoints under the
hold margin of 10 ps, the worst -65.1 ps at FF on
``u_completion.cpl_tag[6]$_DFF_P_/SI``, where the extraction before the
stage had one endpoint at -3.9 ps. Without the move (run 2 below) repair
met 49 endpoints from -3.9 ps, so the clock change made them, on the
stage's estimate, which reads the old extraction over the nets that the
move changed; whether the extraction after routing would confirm them was
not measured. Hold
repair inserted 241 buffers (HB4xp67), and legalization, with every other
cell locked, put 125 of them in the completion buffer's corner of the die:
in the 10 um bins from (240, 0) to (260, 20) um, 58, 42 and 25 new cells,
and the bin at (250, 10) went to 79% of its area in cells, (250, 20) to
83%. The router's violations by pass::

   38,903  16,671  15,369  9,886  9,182  8,870

with a pass taking about 10 minutes at half the threads busy, the sign of
a few tiles holding up each pass. It was stopped. In trial 5 of
slice-eco-2 (same repair, old wires kept) 1,268 of the 3,608 violations
left lay in the one bin at (250, 10) um.

A second run set the route stage's layer reserve (M2 0.25, M3 0.2, M4 0.1,
M5 and M6 0.1) ahead of the incremental global route. Its first pass met
the same 38,903 violations, so the reserve changed nothing that the router
saw; it was stopped, and the reserve is not set.

Run 2: without the rebalance
----------------------------

The stage now moves no clock buffer of the slice, and
``flow/slice/rebalance.tcl`` is taken out. Repair on the stage's estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage, extracted
     - after repair, the stage's estimate
   * - setup, SS
     - -234.4 ps (TNS -15.8 ns)
     - +24.8 ps
   * - hold, FF
     - -3.9 ps
     - +10.0 ps
   * - pins over the slew limit, SS
     - 508
     - 4

``repair_design`` inserted 252 buffers on 254 nets and resized 6 cells;
setup repair then needed only 5 threshold swaps and 2 pin swaps, so the
setup misses of slice-route-10 came from the slew of nets that its second
global route had lengthened. Hold repair inserted 48 buffers. 301 new
cells, 11 resized, 606 nets routed again.

The router's violations by pass::

   28,489  10,347  10,048  4,657  3,612  3,373  3,177  2,844  2,620
   1,761  1,066  840  492  352  240  161  62  62  14  12  12

(twenty-one passes, 143 minutes; the route stage took 44). After the ninth
pass 2,296 of the 2,620 lay in the age matrix, in the 10 um bins at
(110, 30) and (110, 40) um (66% and 70% of their area in cells), where the
ECO put 9 new cells; the route stage's router cleared the same place by
its sixteenth pass. The twelve left
lay in the age matrix at about (114, 31 to 46) um (M2 shorts and end-of-line
rules, M4 end-of-line), and one each at the completion buffer's macro, on
``cpl_data[240]`` against a VSS rail at (256.3, 17.3) um and on a VSS rail
at (115.9, 43.2) um. The route repair then removed the wires of the nine
signal nets named and ran the router again, twice::

   round 1: 206  83  40  39  39  13 (and 13 for ten more passes), 25 minutes
   round 2: 211  80  38  38  14 (and 14 for ten more passes), 22 minutes

Both rounds routed the same nine nets and ended where they began, so the
repair as written does not serve the slice; its passes after the fifth
found nothing to try. The stage wrote the database with 14 router
violations.

Extracted timing after the stage:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - pins over the slew limit
     - pins over the capacitance limit
   * - SS
     - +7.0 ps (TNS 0)
     - +28.4 ps
     - 64
     - 0
   * - FF
     - +250.4 ps
     - +1.3 ps
     - 35
     - 0

Against repair's estimate, setup lost 17.8 ps, FF hold 8.7 ps, and 60
more pins went over the slew limit at SS: the routes of the repaired nets
are longer than their placement estimate, despite the 10% slew margin.

Causes still open: the age matrix, which the route stage also clears last,
holds the router's last violations, and rerouting the nets named in them
alone does not clear them; the repair should take the nets round each
violation as well, or stop a round that stalls. The stage's route takes
about three times the route stage's, since its passes from the third to
the ninth cleared the age matrix slowly.

Sign-off
--------

``signoff run`` on the finished slice of run 2, with ``--record``:
``SIGNOFF FAIL isu_slice (not signed off): 25 passed; failed: routing,
slack; open: clocks, electrical``. Slack failed only on its pending row,
which nothing under it fails any more; the row is removed.

- slack: setup +18.1 ps at SS, hold +1.3 ps at FF, every mode and corner
  met.
- routing: 1 violation, ``Metal_Spacing/M3`` between
  ``u_completion.u_buffer_low.u_macro`` and ``net16368`` at
  (157.8, 62.5) um.
- clocks: core_clk port register skew 73.2 ps at SS (296 of 2,499 over,
  ``u_completion.cpl_data[391]`` at 419.2 ps against a mean of 346.0 ps)
  and 67.1 ps at TT (116), against 62.5 ps; clock pin slew 50.3 ps at TT.
  Slice-route-10 read 68.9 ps at SS; the stage moved no clock buffer, but
  its detailed route routed the clock nets again.
- electrical: 64 pins over the slew limit at SS (worst 0.67 ns at
  ``wire13908/A``), 36 at TT, 35 at FF.
- IR drop 0.47% on VDD and 0.49% on VSS; DRC, LVS, bench, gate-level
  simulation, mutants, coverage, equivalence and power pass.
