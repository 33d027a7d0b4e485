Flow technology set-up
======================

Every stage of the Lewisia-ISU flow reads one technology set-up, which
``flow/tech/generate.tcl`` writes into ``build/tech`` from the installed ASAP7
platform (``make tech``). The set-up only removes cells and tightens rules, so
the kit's decks apply unchanged. It is rebuilt whenever the generator or one of
the fitted files beside it changes. A file whose content comes out the same
keeps its date, so only the stages that read a changed file run again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``cells.tcl``, ``cells.tsv``
     - the cell lists, and every kit cell with its list, status and reason
     - every stage from the floorplan on
   * - ``synthesis_dont_use.txt``
     - the patterns that synthesis may not map to
     - synthesis of both levels
   * - ``layers.tcl``
     - the layer map and the layers of each level
     - floorplan, power grid, pins, routing, checks
   * - ``rc.tcl``
     - resistance and capacitance of every layer and via, with the fitted
       values of each level
     - every stage after reading its database
   * - ``margins.tcl``
     - setup and hold margin of each stage
     - placement, tree, global-route and ECO repair, slack correlation

Each exclusion rule is a cell-name pattern with its reason, and the first
rule that matches a cell decides. A rule that matches no cell stops the
generator, so a renamed kit cell cannot pass unnoticed. Cells with a layout
and no timing view (taps, fillers and decaps) are excluded from every list.
The kit holds 636 cells in its R, L and SL flavours, of which 30 are
physical only.


Cell lists
----------

Synthesis and optimization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and every repair step use the same 294 cells. The optimization list
adds a rule for the hold delay cells (``HB*``), but their names also match the
fractional-drive rule, which decides first. The hold repair after the tree
and at global route lifts the exclusion for the five hold cells listed below.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Cells
     - Reason
   * - ``*xp*``, ``*x1p*``
     - 189
     - fractional drive, whose pins are hard to reach in detailed routing (as in
       the platform)
   * - ``SDF*``
     - 24
     - scan flop, swapped in by the scan step only
   * - ``ICG*``
     - 30
     - clock gate, instantiated only through ``isu_clock_gate``
   * - ``CKINVDC*``
     - 30
     - clock inverter, left to the clock tree
   * - ``DFFL*``
     - 12
     - falling-edge flop, and every register is rising-edge
   * - ``DHL*``, ``DLL*``
     - 18
     - latch, and the design holds none (scan adds its own lockups)
   * - ``DFFHQx4``
     - 3
     - no scan twin, and synthesis would map every register to it
   * - ``DFFASRHQN*``
     - 3
     - asynchronous set and reset, while resets are synchronous and no scan
       flop has them
   * - ``FAx1``
     - 3
     - the full adder is slow at SS, so adders are built from gates

Clock tree
~~~~~~~~~~

The tree is built of ``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L`` and
``BUFx12_ASAP7_75t_L``, with ``BUFx16f_ASAP7_75t_L`` at the root. The tree
builder takes the x12 buffer alone at both levels, and the x4 buffer pads
branches where the trees are balanced.

.. list-table::
   :header-rows: 1

   * - Excluded
     - Cells
     - Reason
   * - RVT cells
     - 202
     - slower buffers lengthen the insertion delay and spread it more across
       corners
   * - SLVT cells
     - 202
     - they count against the SLVT share and leak most
   * - ``INV*``, ``CKINVDC*``
     - 21
     - the tree is built of buffers alone, so every sink sees the same
       polarity
   * - ``BUFx2``, ``BUFx3``
     - 2
     - too weak for the clock slew limit on a loaded net
   * - ``BUFx24``
     - 1
     - its input load slows the stage ahead more than its drive gains
   * - other LVT buffers
     - 5
     - sizes 4, 8 and 12 and the root buffer cover the range
   * - ``HB*``
     - 4
     - delay cell, never in a clock path
   * - all other cells
     - 165
     - not a buffer

Hold repair
~~~~~~~~~~~

Hold is repaired with ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67`` and
``BUFx2``, all RVT.

.. list-table::
   :header-rows: 1

   * - Excluded
     - Cells
     - Reason
   * - LVT cells
     - 202
     - less delay for each cell added
   * - SLVT cells
     - 202
     - least delay for each cell, and they count against the SLVT share
   * - larger RVT buffers
     - 11
     - a larger buffer adds area and load, not delay
   * - all other cells
     - 186
     - not a buffer

ECO stage
~~~~~~~~~

The ECO stage of each level, between its route stage and the fix stage,
repairs on the extraction of the routed layout (``flow/common/eco.tcl``):
``repair_design`` for slew and capacitance 10% inside their limits, then a
repair by span of each net that it leaves over the slew limit (repeaters at
most the net's span times the square root of 0.8 of the limit over its slew
apart, since ``repair_design`` places repeaters by the Steiner tree and a
detoured route keeps its slew: ``net13902`` on the slice, 99 um between its
pins and about 280 um of route since the route stage, slice-eco-6), setup
repair to the ECO margin, hold repair first in functional mode and then with
``scan_en`` free, legalization of the new and resized cells alone, and a
global route of the nets that changed. The incremental global route also
moves nets that repair left alone, down to M2 to M4 with detours (slice-fix-1),
so slew and capacitance are repaired a second time on the global route's
estimate, in rounds each judged after the previous round's global route;
each round starts the router's incremental mode before it repairs, since
started after the repair the router routed nothing again (slice-eco-6). The
stage's own estimate after its global routes gives no wire to some nets that
it did not route again, so its figures there cover the changed nets only
(slice-eco-6). The nets that the ECO left alone then get the route stage's
guides back (544 on the slice in a trial on slice-eco-4, which halved the
detailed route's time there), every signal wire is removed, and the
detailed route starts again from the guides, for up to 64 passes: on the
slice it was clean after 28 (slice-eco-6), where the earlier limit of twenty
had left 14 violations. The routing of the nets that the router's
last report names, among the others held fixed, is no longer run: on the
slice it raised 12 violations to 14 in 47 minutes, and 162 nets round the
age matrix gave 946 violations after eight passes (slice-fix-1). At the
top, the stage also pads the trunk's branches toward the slice pins' mean
and joins the branches of late port registers higher up the register tree
(Lewisia-ISU design plan, Clocking).

The top's detailed route holds about 19 GB and the slice's ECO stage about
10 GB, so on a 48 GB machine they run beside each other and nothing else
large: with two testbench compilations beside them, the top's route was
killed for want of memory (top-route-4).

Fix stages
~~~~~~~~~~

Two fix stages of each level follow its ECO stage, judged on its extraction.

The first (``flow/common/fix.tcl``, ``fix_vt.odb``) changes threshold
voltages only: a cell gets the next faster or slower threshold voltage of
the same master (RVT, LVT, SLVT), whose size and pin shapes are the same, so
that no wire moves. In the slice it does so to the clock cells above the
port registers that arrive late (``clkbuf_feed_1`` and its repeater, from
``BUFx12_ASAP7_75t_L`` to ``BUFx12_ASAP7_75t_SL``, on slice-eco-7), so the
clock buffers of the slice's tree are not all LVT in the finished slice. At
both levels it then gives the drivers of nets over their slew or
capacitance limit a faster threshold voltage. For setup, each logic cell on
a path that misses in the functional mode at SS gets a faster threshold
voltage while its hold slack, in every corner and with ``scan_en`` free, is
above 25 ps, and goes back if that slack falls under 5 ps. For hold, the
cell with the most setup slack (above 40 ps) on each path that misses gets a
slower threshold voltage, the launching register included. On the slice of
slice-eco-7 this took setup at SS from -72.8 to +10.3 ps with 76 cells, all
on the completion path's age pick, and hold at FF from -1.8 to +5.9 ps by
one register (``u_request.ingress_data[370]``, LVT to RVT). The paths are
read from ``report_checks`` as text, because a first version that walked
``find_timing_paths``' path objects stopped with an assertion in the timing
graph.

The second (``flow/common/fix_route.tcl``, ``fix.odb``) repairs the nets
still over a limit: a larger drive of the same function where, on the
extraction, it brings the net's worst load under 95% of the limit, and
otherwise repeaters spaced by the net's span and slew, as in the ECO stage.
A larger drive serves a net whose slew comes from its driver (``BUFx3`` to
``BUFx5`` on one net of slice-eco-6), but not one whose slew comes from its
wire: the three nets left on slice-eco-7 are ``BUFx3`` hold buffers about
47 um from their one load, 433 ps at SS there, and 377 ps even with a
``BUFx12``. The changed nets are routed globally, then in detail among the
old wires for up to 16 passes, and where that route stops or leaves
violations every signal wire is removed and every net is routed again from
its guides, as in the ECO stage. On slice-eco-7 the route among the old
wires stopped with DRT-1231 on a scan enable pin of an untouched net
(``u_completion.cpl_data[223]``) every time; removing the wires of the named
pins' nets found one more such pin each time, and once the nets of those
cells, a clock leaf among them, had been removed, the route stood at 101
violations round them from the first pass to the 64th. Putting the ECO
stage's guides back on the untouched nets changed none of them. Setup and
hold by threshold voltage then run again on the new extraction.

The top's ECO stage reads the views of the slice's first fix stage, which
has the slice's final cells and wires but for the few nets that the second
changes inside it, so that it runs beside the slice's second stage; the
top's fix stages, finish and sign-off read the finished slice's views.


Layers
------

GDS numbers are taken from the platform's KLayout technology, which also
streams the final layout, so the map and the GDS cannot disagree. M1 carries
the cell rails, and M8 and M9 the top's power mesh, so signals start on M2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Width (um)
     - GDS drawing, pin, label
   * - M1
     - vertical
     - 0.036
     - 0.018
     - 19/0, 19/251, 19/2
   * - M2
     - horizontal
     - 0.036
     - 0.018
     - 20/0, 20/251, 20/2
   * - M3
     - vertical
     - 0.036
     - 0.018
     - 30/0, 30/251, 30/2
   * - M4
     - horizontal
     - 0.048
     - 0.024
     - 40/0, 40/251, 40/2
   * - M5
     - vertical
     - 0.048
     - 0.024
     - 50/0, 50/251, 50/2
   * - M6
     - horizontal
     - 0.064
     - 0.032
     - 60/0, 60/251, 60/2
   * - M7
     - vertical
     - 0.064
     - 0.032
     - 70/0, 70/251, 70/2
   * - M8
     - horizontal
     - 0.080
     - 0.040
     - 80/0, 80/251, 80/2
   * - M9
     - vertical
     - 0.080
     - 0.040
     - 90/0, 90/251, 90/2

The cut layers V0 to V9 stream to 18/0, 21/0, 25/0, 35/0, 45/0, 55/0, 65/0,
75/0, 85/0 and 95/0.

.. list-table::
   :header-rows: 1

   * - Use
     - ``isu_slice``
     - ``isu_top``
   * - signal routing
     - M2 to M6
     - M2 to M7
   * - clock routing
     - M4 to M6
     - M4 to M7
   * - power
     - M1, M2, M5, M6
     - M1, M2, M5 to M9
   * - pins
     - M4, M6
     - M4, M5, M6


Resistance and capacitance
--------------------------

``rc.tcl`` first sets the platform's values for every layer and via. M8 and
M9 have none there, so their resistance is the extraction rules' value at
minimum width. It then sets the fitted values of the level whose database is
loaded, and last the placement wire estimate, which averages M2 to M6 for
signals and M5 and M6 for clocks (the tree stages use M5 alone). Every stage
therefore sources it after reading its database.

The values of a level are fitted by ``make tech-fit ROUTED_ODB=... RUN=...``
(``flow/tech/fit_rc.tcl``) to an OpenRCX extraction of that level's routed
database. Each signal and clock net gives its routed length on every layer
and its extracted wire resistance, less its vias at the set-up's values, and
wire capacitance. A layer is judged on the nets that run at least 80% of their
length on it, as the estimate from the layer values against the extracted
sum of those nets. The fit solves one equation for each layer that carries
at least 1% of the routed length, so that every such group matches its
extraction. Layers below 1% keep their set-up values. The fit writes
``build/tech/rc_fit/LEVEL/rc_fitted_LEVEL.tcl``, whose first line names the
generator, the database and the run given as ``RUN``. Copied to ``flow/tech``
and committed, it is read by the generator, which stops on a file without
that line or with a line it cannot read.

The check of the same command judges the set-up that the flow reads, not the
new fit, and fails when a layer's resistance or capacitance is more than 5%
from extraction, or when the database or the set-up is missing.

.. list-table:: Layer values (resistance in kohm/um, capacitance in fF/um)
   :header-rows: 1

   * - Layer
     - Platform R
     - Platform C
     - ``isu_slice`` R
     - ``isu_slice`` C
     - ``isu_top`` R
     - ``isu_top`` C
   * - M2
     - 0.04623
     - 0.1845
     - 0.02989
     - 0.1848
     - 0.03019
     - 0.1746
   * - M3
     - 0.03633
     - 0.1540
     - 0.03184
     - 0.1883
     - 0.03161
     - 0.1762
   * - M4
     - 0.02031
     - 0.1894
     - 0.01813
     - 0.2115
     - 0.01825
     - 0.1967
   * - M5
     - 0.01930
     - 0.1716
     - 0.01913
     - 0.2069
     - 0.01904
     - 0.2108
   * - M6
     - 0.01186
     - 0.1761
     - 0.01192
     - 0.2215
     - 0.01212
     - 0.1902
   * - M7
     - 0.01253
     - 0.1470
     - platform
     - platform
     - 0.01255
     - 0.2268

The slice's values come from the finished slice of slice-eco-8 and the
top's from the routed top of top-route-5, ahead of its ECO stage. They
replace values fitted on slice-route-7 and top-route-2, against which
slice-eco-8 read M5 capacitance 5.02% above extraction and top-route-5 read
M6 capacitance 7.50% below it; no layout has been built with them yet. M1
keeps the platform's resistance and a capacitance of 1e-10 fF/um, and the
vias keep the platform's resistance.

.. list-table:: Error against extraction, resistance and capacitance in %, on slice-route-7 and top-route-2 with the values fitted there
   :header-rows: 1

   * - Layer
     - Nets (slice, top)
     - Platform on the slice
     - Platform on the top
     - Slice values on the top
     - Set-up on its own level
   * - M2
     - 1,953, 5,222
     - +48.6, -5.1
     - +49.5, +1.5
     - -0.1, +6.4
     - 0.0, 0.0
   * - M3
     - 5,085, 14,698
     - +17.3, -18.5
     - +17.4, -10.0
     - +0.6, +10.8
     - 0.0, 0.0
   * - M4
     - 1,033, 3,655
     - +13.0, -11.3
     - +13.2, -3.7
     - +0.1, +8.1
     - 0.0, 0.0
   * - M5
     - 512, 1,280
     - +2.6, -20.8
     - +2.7, -16.8
     - +0.3, +5.0
     - 0.0, 0.0
   * - M6
     - 671, 570
     - +1.2, -22.0
     - +0.5, -0.6
     - -0.8, +27.0
     - 0.0, 0.0
   * - M7
     - none, 339
     - not used
     - +0.4, -30.5
     - -0.1, -28.3 (platform)
     - 0.0, 0.0
   * - all nets
     - 28,438, 85,766
     - +17.8, -15.8
     - +14.8, -13.2
     - +0.1, +2.9
     - -0.2, +0.8 (slice), -0.2, -1.0 (top)

The slice's capacitance is 4% to 30% above the top's on M2 to M6, because
its rows are dense and its wires couple more to their neighbours, so one set
of values cannot hold both levels within 5%. Each level therefore keeps its
own. A fit judged on its own database agrees by construction, so the figure
that counts is the check of the next routed run against the values fitted
here.


Stage margins
-------------

A stage repairs setup and hold to its margin, so that the slack it sees,
less the margin, does not promise more than the routed layout gives. The
margins are derived from ``make slack-correlation``, which takes the 200 worst
setup endpoints of a level at placement, after the tree and at global route
(and the 200 worst hold endpoints after the tree and at global route), times
them as the flow does at that stage, and compares them with the slack of the
same endpoints in the extracted routed layout. Placement is timed at the slow
corner, and the later stages and the routed layout at the slow and fast
corners, as the flow's tree and route stages are. Each margin is the 95th
percentile of the stage's slack less the routed slack over the endpoints of
both levels, less the 25 ps that the correlation allows, rounded up to 5 ps
and never below 0. The runs are slice-route-7 and top-route-2, timed with
this set-up's fitted values.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - 95th percentile, setup
     - Hold margin
     - 95th percentile, hold
     - Repair that works to it
   * - placement
     - 205 ps
     - 227.3 ps
     - 0
     - not measured
     - placement of both levels (setup)
   * - clock tree
     - 160 ps
     - 181.8 ps
     - 10 ps
     - 65.1 ps
     - tree stage of both levels
   * - global route
     - 0
     - 13.9 ps
     - 15 ps
     - 38.3 ps
     - global route of both levels, only on a route without overflow
   * - ECO
     - 20 ps
     - set, not derived
     - 10 ps
     - set, not derived
     - ECO stage of both levels, on the routed layout's extraction

Placement has ideal clocks and no hold repair, so it keeps no hold margin.
The ECO stage repairs on the extraction of the routed layout, and only the
nets that it changes are estimated from placement. Its setup margin covers
the detours that their new routes can take, and its hold margin the few
picoseconds by which a slice's hold reads worse in flat timing across the
hierarchy than on its own. Neither is derived from the correlation yet.

On the final slice of slice-eco-6, ``make slack-correlation LEVEL=isu_slice``
passes at every stage with these margins: at the 200 worst endpoints the
stage's slack less its margin is at worst 27.5 ps (placement), 47.5 ps (tree)
and 161.6 ps (global route) below the routed slack for setup, and 10.8 ps
(tree) and 9.7 ps (global route) below it for hold; the 95th percentiles of
the stage's slack less the routed slack there are 148.3, 79.7 and -163.8 ps
for setup. On the top of top-eco-5 it passes too: setup 31.3 ps and
112.8 ps pessimistic after placement and the tree and 19.0 ps optimistic at
global route, hold 19.8 ps and 10.8 ps pessimistic after the tree and at
global route.

The tree's hold margin is 10 ps rather than the 45 ps that the rule gives.
The slice's placement and tree stages were run again from the floorplan of
slice-route-7 with this set-up. Placement met its 205 ps setup margin with 15
buffers and 48 resized cells, and the tree's setup repair left two clock
gate enables below its 160 ps margin (85.8 ps). With 45 ps of hold margin
the tree's hold repair raised the slice from 51% to 57% utilization (as the
flow reports it), outside the floorplan's 54% within 2 points, and with
10 ps to 54%. Global route, whose estimate sees the routed clock
wires, reads 38 ps of that optimism against the tree's 65 ps.

.. list-table:: Stage slack less routed slack at the 200 worst endpoints, setup
   :header-rows: 1

   * - Level and stage
     - Median
     - 90th percentile
     - 95th percentile
     - Largest
   * - slice, placement
     - 132.0 ps
     - 227.3 ps
     - 242.2 ps
     - 262.4 ps
   * - slice, clock tree
     - 100.4 ps
     - 181.8 ps
     - 195.5 ps
     - 232.2 ps
   * - slice, global route
     - -17.3 ps
     - 7.3 ps
     - 14.4 ps
     - 81.0 ps
   * - top, placement
     - -7.8 ps
     - 39.7 ps
     - 54.0 ps
     - 154.5 ps
   * - top, clock tree
     - -37.0 ps
     - 4.3 ps
     - 7.1 ps
     - 119.8 ps
   * - top, global route
     - -50.7 ps
     - -19.7 ps
     - -12.2 ps
     - 42.6 ps

Slice figures are from slice-route-7 and top figures from top-route-2.


Slack correlation
-----------------

The specification requires that, at the 200 worst endpoints of each level,
placement and post-tree slack less the stage's margin is never more
than 25 ps optimistic against the extracted slack after routing. ``make
slack-correlation`` judges setup and hold on the same terms, hold after the
tree and at global route with the hold margins of the technology set-up, and
also judges setup at global route. Hold is not compared at placement, whose
clocks are ideal and whose hold margin is 0. It reads the placement, tree, global-route and final
databases of each level and the final extraction, and fails a level when one
of them is missing.

.. list-table:: Worst optimism after the margin, and endpoints over 25 ps, setup
   :header-rows: 1

   * - Level
     - Placement
     - Clock tree
     - Global route
   * - ``isu_slice`` (slice-route-7)
     - 57.4 ps, 18
     - 72.2 ps, 20
     - 81.0 ps, 9
   * - ``isu_top`` (top-route-2)
     - -50.5 ps, 0
     - -40.2 ps, 0
     - 42.6 ps, 6

The slice fails at every stage. Its endpoints over the limit are the release
and pick registers of the completion path and the ready bits of the age
matrix, at the completion buffer corner where global route left its
overflow, and the routed slice had no repair after global route. The top
meets the specification at placement and after the tree and fails at global
route, on the five grant registers of the merge hub and the completion ready
pin of ``u_slice1``. Hold is reported against the margins of 10 ps after the tree
and 15 ps at global route. After the tree it is up to 74.6 ps optimistic in
the slice (75 endpoints over 25 ps) and 55.8 ps in the top (8), and at
global route 17.9 ps in the slice and 27.4 ps in the top (6).

With the platform's values and the earlier margins of 60 ps at placement and
25 ps after the tree, the slice was 288.1 ps and 282.7 ps optimistic
(slice-route-7). The fitted values alone bring this to 202.4 ps and 207.2 ps,
and the top measures 94.5 ps and 94.8 ps (top-route-2).

``make timing-cases`` shows the check failing on margins of -100 ps and on a
level whose databases are missing, and ``make tech-fit-cases`` shows the RC
check failing on a missing database and on a set-up at half the extracted
capacitance.
