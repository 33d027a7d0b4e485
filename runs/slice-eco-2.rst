ECO stage on the routed slice of slice-route-10
==============================================

These trials ran the ECO stage (``flow/common/eco.tcl``) on the routed
slice of slice-route-10 (extracted setup -234.4 ps at SS, hold -3.9 ps at
FF, 508 pins over the slew limit at SS), each from the same routed
database. Six threads for the stage unless given.

Cause of the slow detailed route
--------------------------------

In slice-route-10 the stage's repair changed 1,183 nets, but the router met
4,342 nets without wires, and its first pass left 52,392 violations. Counts
of unwired nets taken at each step of a trial showed that repair leaves
none but its own 569 new nets, and that the incremental global route
removes the wires of 3,231 nets, 3,159 of them with the same pins and cells
as before: the nets that repair touched on its way, including moves that it
took back. The stage now keeps a copy of every wire before repair and puts
it back on each such net after the global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - nets routed again
     - router violations by pass
   * - slice-route-10
     - none
     - 4,342
     - 52,392, 13,882, 10,682, 9,198 (stopped)
   * - 1
     - wires put back
     - 1,183
     - 17,812, 3,868, 3,097, 2,246, 1,961, 1,875, 1,815, 1,779, 1,764,
       1,635, 1,069, 770, 474, 278, 195, 133, 88, 88, 52, 37 after the last
       pass (89 minutes)
   * - 2
     - as 1, and the route stage's layer reserve and ``-allow_congestion``
       in the global route
     - 1,183
     - 16,018 after the first pass (stopped for trial 3)

Trial 2's global route without ``-allow_congestion`` would also have
removed the wires of nets through congested cells; with it, 5 nets lost
their wires. Its first pass differed little from trial 1's, so the stage
keeps trial 1's settings. In the first three passes the router routes only
the nets that have no wire and holds every other wire fixed, which is where
the ECO's nets meet most of their violations; the later passes rip up
round each violation. Since trial 1 ended at 37 violations after its
twenty passes, a round that ended with violations was followed by a second
one in trial 5.

Timing after the ECO stage
--------------------------

Trial 1 reached, on the extraction of its routed result, setup +2.9 ps at
SS and 4 pins over the slew limit, but hold -24.0 ps at SS and -70.9 ps at
FF. The worst hold paths end at registers below the repeater of feeder 9,
whose feeder the rebalance had taken out: the repeater then drove the long
wire and twelve gates, and its gates' clock pins came 120 ps after it at
FF. The registers below it came about 85 ps after the free ones, not
earlier. The repair had not seen this, since the extraction read again
after the clock changes described the repeater's net with its old single
load, so the gates had no wire at all in its estimate.

The rebalance therefore no longer takes feeders out, and the nets whose
pins the clock changes alter keep their placement estimate: their networks
are left out of the extraction that the stage reads again.

Two other trials were stopped before detailed route:

- trial 3 routed the whole slice again, globally from scratch, after the
  repair. The new global route gave setup -115.5 ps and 274 pins over the
  slew limit at SS, so the repair made on the old route's extraction no
  longer held.
- trial 4 ran without the rebalance. Setup repair reached +24.8 ps, and
  hold repair with 48 buffers then left setup at -112.5 ps on the
  stage's estimate; the path was not read.

A trial between 4 and 5 read the extraction without the networks of the two
clock nets that the rebalance changed, so that they would fall back on the
placement estimate. That estimate gives a clock net no wire: the clock
entry net read 5.7 fF against 50.5 fF extracted, the whole tree came about
110 ps early in repair's view, and hold repair then took setup to
-124.6 ps. It was stopped, and the stage reads the whole extraction again,
as before.

Trial 5: the stage as committed
-------------------------------

Trial 5 is the stage as the make flow runs it after the changes above
(feeders not taken out, hold repaired in functional mode first, wires put
back, a second round of detailed route). The rebalance moved one repeater
(``clkbuf_feed_12_repeat`` to the clock entry net, 51.4 ps against 72.2 ps
on its cost). Repair reached, on its estimate, setup +12.3 ps at SS, hold
+10.0 ps at FF and 4 pins over the slew limit, with 493 new cells (252 slew
buffers, 241 hold buffers, the hold pass with scan_en free finding nothing
left) and 1,027 nets to route again; 2,738 wires were put back.

In the third pass the router stopped on a scan input with no access point
(DRT-1231, ``u_issue.media_req_data[491]/SI``); the stage removed that
net's wires and started the route again, from the database before the
route, and lost the two passes' work:

   16,667, 3,679, then after the restart 20,139, 7,170, 6,352, 5,367,
   5,212, 5,092, 4,975, 4,940, 4,859, 4,718, 4,307, 3,982, 3,780, 3,754,
   3,705, 3,676, 3,613

against trial 1's 2,246 to 37 over the same passes. A second round from
that round's wires then stayed at 4,201, 3,731, 3,743, 3,741, 3,741 and
3,731, each pass taking under a minute and touching little, and the run
was stopped; the second round is taken out of the stage again. The restart
is one likely cause of the slower convergence, but it was not shown by a
trial without it, and the top's route stalled in the same way without one
(top-eco-1).

The route stage with hold repaired in functional mode first
------------------------------------------------------------

A trial ran the slice's tree and route stages again from the placement of
slice-route-10 with hold repaired in functional mode first, in both
stages, outside the make flow (two threads for the tree, four for the
route). The tree inserted 2,397 hold buffers and then 1 with scan_en free
(2,398 in one pass in slice-route-10), and its figures matched
slice-route-10's to the picosecond, but the first global route then came
to -252.0 ps of setup and -70.8 ps of hold (-176.9 ps and -88.0 ps in
slice-route-10), so the two runs do not compare pass for pass. After the
route stage's repair, with 1,333 hold buffers in functional mode and 5
with scan_en free, setup was -180.2 ps and hold -17.0 ps (-236.0 ps and
+1.1 ps with 4 hold buffers in slice-route-10). The route stage keeps its
single hold pass until a trial from the same tree decides it.
