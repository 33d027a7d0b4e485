Lewisia-ISU integration notes
=============================

Lewisia-ISU is delivered to chip integration as one hard block, ``isu_top``,
which holds the eight ``isu_slice`` instances. The block is L-shaped. The CXL
link controller sits in the notch and abuts the block on the notch's two
inner edges, and the eight media channel controllers connect on the outer
edges, each beside its own slice. The behaviour at the ports is specified in
the Lewisia-ISU ports and registers document, and the sizes are derived in
the Lewisia-ISU design plan.

The block is not signed off. The slice has passed its sign-off. The top's
sign-off ends open, because its routing keeps two router markers, and
several of the project's own checks fail at one level or both. The views
described here are built by ``make handoff`` from the final databases of
runs top-eco-6 (``isu_top``) and slice-fix-2 (``isu_slice``), and every
figure below names the run that produced it. The open items are listed under
Open items.


Outline
-------

The outline of each level is the ``SIZE`` of its hand-off LEF. The slice
outline may change in a later run, and the top's box follows it, so the LEF
in the hand-off folder is the reference, not the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (LEF of the run)
     - Run
   * - ``isu_top``
     - box of 638.288 x 539.840 um, notch from (319.144, 269.920) to
       (638.288, 539.840) um
     - top-eco-6
   * - ``isu_slice``
     - 261.144 x 80.000 um
     - slice-fix-2

The box is 2 x (8 + slice width + 50) um wide, for a media strip, a slice
and the spine on each side of the notch's left edge, and 6 x slice height +
5 x 11.968 um high. The notch is the upper right quarter of the box. ASAP7's
technology LEF defines no overlap layer, so the LEF cannot give the L as an
overlap shape. The block's ``SIZE`` is therefore the whole box, and its
obstructions cover only the L, on M1 to M9 and the threshold voltage layers.
The notch and the Pad layer carry no obstruction. The chip floorplan must let
the link controller stand inside the block's box, in the notch, and must
route nothing across the L on M1 to M9.


Pins
----

Every signal pin of ``isu_top`` is on M4, M5 or M6 at a two-track pitch
(0.096 um on M4 and M5, 0.128 um on M6). The positions below are read from
the hand-off LEF of top-eco-6, with x and y from the lower left corner of the
box. Spans are those of the pin centres.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Pins and layers
   * - ``host_req_*``, ``host_rwd_*`` (M2S)
     - notch's left edge, x = 319.144
     - y 270.9 to 306.4
     - 649, 371 on M4 and 278 on M6
   * - ``host_ndr_*``, ``host_drs_*`` (S2M)
     - notch's bottom edge, y = 269.920
     - x 323.7 to 376.9
     - 555 on M5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - notch's bottom edge
     - x 320.2 to 323.6
     - 37 on M5
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - notch's bottom edge
     - x 377.0 to 379.5
     - 27 on M5
   * - ``media0_*`` to ``media5_*``
     - left edge, x = 0, channel 0 at the top
     - y 460.9 to 530.9 for channel 0, each next channel 91.968 lower
     - 1,090 per channel, 617 on M4 and 473 on M6
   * - ``media6_*``, ``media7_*``
     - right edge, x = 638.288, channel 6 at the bottom
     - y 1.0 to 71.1 for channel 6, 93.0 to 163.1 for channel 7
     - 1,090 per channel, 617 on M4 and 473 on M6

Each media pin stands level with the slice pin that it feeds, across the 8 um
strip that holds its port buffer.


Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``, always on. Its supply
pins are the 118 ``VDD`` and 118 ``VSS`` straps on M9 (1.6 um wide, 5.39 um
pitch, each ``VDD`` strap 2.6 um right of a ``VSS`` strap), which run the
full height of the left column and up to the notch on the right. The LEF also
shows 147 shapes of each net on M7, 0.544 x 0.032 um, where the top's M7
straps end at the bottom and top edges of the box. They are not supply
entries. The chip must feed the block through bumps on the Pad layer at the
block's bump sites, since the static IR drop was analysed with the supply
entering there.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - bump sites
     - 57 for ``VDD`` and 57 for ``VSS``, 16 um square pads, the two nets
       alternating along each row and each column
     - top-eco-6 grid
   * - site centres
     - x = 48.286 + 45.143 j um (j = 0 to 12), so that a column stands on
       the centre line of each slice column (x = 138.572 and 499.716 um).
       y = 17.008 + 45.984 k um (k = 0 to 11), two rows to a slice pitch.
       A site is left out where its pad would leave the L or would cover no
       whole M9 strap of its net. Each pad feeds every strap of its net
       that lies wholly under it.
     - top-eco-6 grid
   * - power at SS on the throughput workload
     - 194.4 mW, of which 175.7 mW in the eight slices (21.97 mW each,
       15.0 mW of it in the memory macros)
     - top-eco-6 sign-off, slice-fix-2 sign-off
   * - static IR drop in the top's grid
     - 0.73% on ``VDD``, 0.64% on ``VSS``, against a share of 1.75%
     - top-eco-6 sign-off
   * - static IR drop inside a slice
     - 0.61% on ``VDD``, 0.46% on ``VSS``, against a share of 0.75%
     - slice-fix-2 sign-off

The 2.5% limit per rail covers the block from its bumps to its cells. The two
levels' drops add to 1.34% on ``VDD`` and 1.10% on ``VSS`` (top-eco-6 with
slice-fix-2), and each level stays within its share. The drop in the package
and bumps is the chip's own. The memory macros' power is the locked figure
per macro and their timing model is typical only, so the macro share and the
drop figures are estimates.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Relation
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - the DDR5-6400 channel controllers' clock at 1:4, and the clock of the
       host and media ports
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring master's clock, asynchronous to ``core_clk``

Every media port, DDR5 or nonvolatile, must be presented on ``core_clk``.
The views were written with a 60 ps transition at both clock pins, the clock
slew limit of the sign-off.

Port budgets count from the mean clock arrival at the top's own registers.
The slices' registers are not part of that mean. The chip's clock tree must
clock the link and channel controllers' registers at that arrival after the
block's clock pin.

The table below gives the mean with 5% OCV from the sign-off of top-eco-6,
and the earliest and latest arrival over every register of the block, the
slices' registers included through their insertion, from the hand-off
sessions on the same database.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Mean arrival, top's registers
     - Earliest and latest register
   * - ``core_clk``, SS
     - 644 ps
     - 544 to 727 ps
   * - ``core_clk``, TT
     - 496 ps
     - 426 to 567 ps
   * - ``core_clk``, FF
     - 411 ps
     - 352 to 473 ps
   * - ``ring_clk``, SS
     - 362 ps
     - 312 to 464 ps
   * - ``ring_clk``, TT
     - 278 ps
     - 242 to 359 ps
   * - ``ring_clk``, FF
     - 231 ps
     - 200 to 301 ps

Port registers may lie at most 62.5 ps from the ``core_clk`` mean and
500 ps from the ``ring_clk`` mean. In the sign-off of top-eco-6 the farthest
of the 2,392 ``core_clk`` port registers lies 47 ps before the mean at SS,
and the farthest of the 90 ``ring_clk`` port registers 76 ps after its
mean, also at SS.

The top's trunk is built to the slices' insertion delay, so that the top's
own registers and those inside the slices are clocked together. The clock
tree check of top-eco-6 with slice-fix-2 measures both groups in mode
``func``, and ``shift`` gives the same figures. A slice's registers are
taken at the mean arrival at the slices' clock pins plus the mean insertion
inside slice-fix-2.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Top's registers, mean
     - Slices' clock pins
     - Inside the slice, mean
     - Slices' registers, mean
   * - ``core_clk``, SS
     - 644.0 ps
     - 293.7 to 320.2 ps, mean 308.1 ps
     - 330.9 ps
     - 639.0 ps
   * - ``core_clk``, TT
     - 495.9 ps
     - 224.3 to 246.2 ps, mean 232.4 ps
     - 253.3 ps
     - 485.7 ps
   * - ``core_clk``, FF
     - 410.6 ps
     - 180.4 to 204.1 ps, mean 189.3 ps
     - 209.5 ps
     - 398.8 ps
   * - ``ring_clk``, SS
     - 362.0 ps
     - 270.4 to 293.1 ps, mean 285.1 ps
     - 98.6 ps
     - 383.7 ps
   * - ``ring_clk``, TT
     - 278.1 ps
     - 202.7 to 222.4 ps, mean 215.2 ps
     - 71.0 ps
     - 286.2 ps
   * - ``ring_clk``, FF
     - 231.4 ps
     - 161.1 to 182.6 ps, mean 175.3 ps
     - 56.0 ps
     - 231.3 ps

On ``core_clk`` the slices' registers are clocked on average 5.0 ps (SS)
to 11.8 ps (FF) before the top's own. On ``ring_clk`` they are clocked up
to 21.7 ps after them (SS), and at the same time at FF.

The top's Liberty views carry no clock tree arcs. ``write_timing_model``
took the network delay to a slice's clock pin without the slice's own
insertion wherever a slice held the earliest or latest sink, so the arcs
were wrong (the fast view's ``core_clk`` minimum came out above its maximum),
and the views session drops them. The arrival table above stands in their
place. The slice's views keep theirs, which the top reads.


Port budgets
------------

Each mode has its own SDC. The input and output delays below are the time
outside the block, counted from the mean clock arrival. Every minimum delay
is 0. Loads are set on the outputs of each group.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Load on outputs
   * - ``host_*`` (link controller abuts)
     - ``core_clk``
     - 500 ps
     - 4,000 ps
     - 5 fF
   * - ``media*``
     - ``core_clk``
     - 560 ps
     - 4,000 ps
     - 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
     - 5 fF
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 3 and 5 to 10
     - ``core_clk``
     - 500 ps
     - 4,000 ps
     - 5 fF
   * - ``scan_in`` and ``scan_out`` of chains 4 and 11
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
     - 5 fF

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clock pins by
``BUFx4_ASAP7_75t_R`` in the sign-off SDC. Both resets are asynchronous at
the pins. Each enters a two-flop synchronizer in its own domain within
1,250 ps of the pin, and has no hold check. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift``.

Both SDCs source the sign-off command's port budget procedure
(``at_mean_arrival``), which places each port delay against the register
nearest the mean arrival. A chip flow without that procedure must give the
same budgets against the means in the clock table.

The sign-off of top-eco-6 times each slice through its Liberty views. There
every port path meets its budget at SS, TT and FF in both modes, the
smallest margin being 11.6 ps of setup at SS from ``media0_req_ready`` into
slice 0. Flat timing of top-eco-6 with slice-fix-2, which reads the slices'
netlists and extractions in place of their views, finds port paths over
budget.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Where
   * - setup, SS, ``func``
     - -36.2 ps
     - ``scan_in[3]`` into a scan input of slice 0
   * - setup, SS, ``func``
     - -11.9 ps and -7.1 ps
     - ``media0_req_ready`` and ``media5_req_ready`` into the slot logic of
       slices 0 and 5
   * - hold, FF, ``shift``
     - -11.0 ps and -8.6 ps
     - ``media4_rsp_data`` and ``media1_rsp_data`` into the response
       registers of slices 4 and 1

In ``func`` the ``scan_in[3]`` path ends at a scan input that ``scan_en``
at 0 leaves unused. In ``shift``, with its 4,000 ps budget, it passes.
``scan_en`` also reaches the ``ring_clk`` scan flops of every slice, and
flat timing gives it the 4,000 ps budget of ``ring_clk`` there as well as
that of ``core_clk``. It passes on both, so the chip must meet the
``scan_en`` budget against both clock means. Until the other paths are
closed, a channel controller's request ready must arrive up to 11.9 ps
earlier than its budget at SS, and its response data must stay unchanged
for 11.0 ps after the clock at FF in ``shift``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time, each alone or both together, with both clocks running
throughout. The sequence of each reset is specified in the Lewisia-ISU ports
and registers document, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 8 ``core_clk`` + 4 ``ring_clk`` cycles (50 ns)
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles (60 ns)

The link controller and the channel controllers must hold no transfer across
a core reset. The simplest way is to reset them with ``core_rst_n``.
Otherwise they must keep these rules:

- a transfer offered when ``core_rst_n`` falls is withdrawn, and may already
  have been taken and lost
- every request outstanding at the unit when ``core_rst_n`` falls is lost and
  gets no completion, so the link controller reports it as failed to the host
- a channel controller never answers, after the reset, a request that it
  received before it, since its slot number may already belong to a new
  request

After a reset every ready stays low until the logic behind it is out of
reset, and the controllers wait for ready. After a scan shift both resets
must be applied before functional use.

A four-state simulation of the final netlists of top-eco-6 and slice-fix-2,
with ``core_rst_n`` held low for 50 ns and ``ring_rst_n`` for 60 ns, left
none of the block's 22 control outputs unknown in the 800 cycles after
reset.


Ring master
-----------

The ring master sends frames on ``ring_in`` and receives them on
``ring_out``, both on ``ring_clk``. Frame format, node order and responses
are given in the Lewisia-ISU ports and registers document, Register ring.
The master must:

- keep one access outstanding on the whole ring, sending the next frame only
  after the complete response to the previous one
- send the two words of a frame in consecutive cycles
- take a word from ``ring_out`` in every cycle, since it has no ready
- on ``ring_in_ready`` falling, treat every outstanding access as failed,
  abandon any partial frame and start again with a new frame once
  ``ring_in_ready`` is high
- repeat an access answered busy, and treat error as a failed access
- expect error from a node for up to 4 ``ring_clk`` cycles after
  ``core_rst_n`` rises


Scan chains
-----------

There are twelve chains, and none mixes clock domains. In mode ``shift``
both clocks run at 10 ns with ``scan_en`` at 1, and every chain shifts from
``scan_in[c]`` to ``scan_out[c]``. The scan flop has only an inverted
output, so a chain may invert its data. The table gives the polarity traced
through the netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0 and 2, through ``u_slice0`` to ``u_slice7``
     - ``core_clk``
     - 10,680 each (1,335 in each slice)
     - as shifted in
   * - 1 and 3, through ``u_slice0`` to ``u_slice7``
     - ``core_clk``
     - 10,688 each (1,336 in each slice)
     - as shifted in
   * - 4, through ``u_slice0`` to ``u_slice7``
     - ``ring_clk``
     - 840 (105 in each slice)
     - as shifted in
   * - 5, 7 and 9
     - ``core_clk``
     - 1,926 each
     - as shifted in
   * - 6, 8 and 10
     - ``core_clk``
     - 1,927 each
     - inverted
   * - 11
     - ``ring_clk``
     - 117
     - inverted

The counts and polarities are traced from the final netlists of top-eco-6
and slice-fix-2. Every chain was flushed in simulation on those netlists.
The block's 12 chains each took 10,752 bits over 21,440 shift cycles, and
the slice's own 5 chains 1,400 bits each on slice-fix-2, and every bit came
out at ``scan_out`` with the polarity given above.


Hand-off views
--------------

``make handoff`` builds one folder for each level under
``build/handoff/``, from the level's final database and the GDS, netlist and
extraction that the flow wrote beside it. It stops when one of them is
missing, and fails when its own extraction differs from the flow's. Each
Liberty view is written in an OpenROAD session of its own with one corner
loaded, because a timing model written with several corners loaded can take
the slow clock-to-output into the fast view. Run it as ``make -j2 handoff``.
The listing below is that of top-eco-6 and slice-fix-2.

.. list-table:: ``build/handoff/isu_top/``
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``isu_top.gds``
     - 367.9 MB
     - layout with the eight slices merged
   * - ``isu_top.lef``
     - 1.7 MB
     - abstract with pins, supply straps and the L of obstructions
   * - ``isu_top_slow.lib``, ``isu_top_typical.lib``, ``isu_top_fast.lib``
     - 8.5 MB each
     - timing model of mode ``func`` at SS (0.63 V, 100 C), TT and FF
   * - ``isu_top.v``
     - 104.0 MB
     - netlist with scan, the slices as ``isu_slice`` instances
   * - ``isu_top.spef``
     - 206.3 MB
     - extraction of the top's own nets
   * - ``isu_top_func.sdc``, ``isu_top_shift.sdc``
     - 4 kB each
     - constraints of modes ``func`` and ``shift``
   * - ``SHA256SUMS``
     -
     - checksums of the files above

.. list-table:: ``build/handoff/isu_slice/``
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``isu_slice.gds``
     - 80.4 MB
     - layout, already merged into the top's
   * - ``isu_slice.lef``
     - 0.4 MB
     - abstract of the routed slice, with the pins and outline of the one
       that the top's layout was placed with
   * - ``isu_slice_slow.lib``, ``isu_slice_typical.lib``,
       ``isu_slice_fast.lib``
     - 1.9 MB each
     - timing model of mode ``func``, with clock tree arcs
   * - ``isu_slice.v``
     - 14.0 MB
     - netlist with scan
   * - ``isu_slice.spef``
     - 95.6 MB
     - extraction of one slice
   * - ``isu_slice_func.sdc``, ``isu_slice_shift.sdc``
     - 4 kB each
     - constraints of the slice as the top sees it
   * - ``SHA256SUMS``
     -
     - checksums of the files above

The flow at head adds a hold view beside each Liberty view of both levels,
``isu_slice_CORNER_hold.lib`` and ``isu_top_CORNER_hold.lib``, and lists
them in ``SHA256SUMS``. Its clocked output arcs come from the earliest
arrivals with a 10 ps clock edge, and its input checks from inputs that
switch in no time (``flow/slice/view_models.tcl``); chip-level timing reads
it for min delays and the view for max delays, as the top's own stages read
the slice's. The listing above, of top-eco-6, was built before that and has
no hold views.

Chip-level timing can use the top's Liberty alone, or both netlists with
both extractions, the slice's read once for each of the eight instances.
The two do not agree at the slice boundary, as Port budgets shows, and the
flat netlists give the worse figures. The kit has one set of extraction
rules, so every corner reads the same SPEF. ``write_timing_model`` counts a
port's driving cell into every arc, which the chip then counts again, so the
Liberty views are written from the functional SDC without
``set_driving_cell``. The memory macros have a typical-only model with a 10%
derate, so every figure on a path through them is an estimate. The
completion and write buffers hold a read word on the 64x256 macro's output
while a write goes to another line, so a memory that replaces that macro must
keep its output from one read to the next.

The worst slack of each view's session, in mode ``func`` with the views'
clock transition, is given below. It differs from the sign-off figures
because the views' SDC has no driving cells and the top reads the slice's
hand-off views.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, SS
     - Hold, TT
     - Hold, FF
   * - ``isu_top`` (top-eco-6)
     - 19.6 ps
     - 27.7 ps
     - 17.7 ps
     - 8.9 ps
   * - ``isu_slice`` (slice-fix-2)
     - 13.3 ps
     - -16.1 ps
     - 2.7 ps
     - 5.6 ps


Open items
----------

The slice has passed its sign-off on slice-fix-2 with every check that
applies to it. The whole sign-off of the top on top-eco-6 passed 29 checks,
among them DRC in the 692 of the die's 3,456 windows that the deck read,
LVS, gate-level simulation, the bench with its throughput goals, the level
check and the feed points rebuilt from the grid. Its verdict is OPEN,
because the routing check fails on 2 router markers, which stand in the
project's pending list. Of the project's own checks, the scan flush, the
four-state reset simulation and the SLVT share pass at both levels, and so
does the IR share of the two levels together. The table gives what is still
open at either level.

.. list-table::
   :header-rows: 1

   * - Item
     - ``isu_top`` (top-eco-6)
     - ``isu_slice`` (slice-fix-2)
   * - routing
     - 2 router markers, where a wire meets the edge of an obstruction: an
       M6 via landing of ``net12999`` inside ``u_slice4``'s obstruction at
       (269.09, 147.86) um, and an M2 line end of ``net3033`` on the
       notch's left edge at (319.14, 326.28) um
     - passes, no marker
   * - flat timing of both levels together
     - fails in three of its four runs (below)
     - (with the top)
   * - clock tree check
     - 33 clock network pins over the 60 ps slew limit at TT, worst
       98.1 ps at ``clkbuf_port_83196/A``, and one clock buffer
       (``wire27199``) whose output drives no load
     - 17 clock network pins over the limit at TT, worst 160.2 ps at
       ``clkbuf_feed_0_repeat/A``
   * - slack correlation
     - at global route 19 of the 200 worst setup endpoints are more than
       25 ps optimistic, worst 57.5 ps at
       ``u_merge_hub.u_drs_fifo.entry[755]``
     - passes, worst optimism 13.2 ps
   * - fitted RC against extraction
     - M6 capacitance 6.24% below extraction over 509 sampled nets
     - passes, every layer within 5%
   * - final floorplan check
     - passes
     - utilization 56.0% against 54% within 2 points
   * - bench
     - passes
     - a mutant that holds the ring node's ``core_armed`` at 1, so that a
       ring access left from before a core reset would be served after it,
       survives the bench

The clock checks of both sign-offs pass, because they read only the
registers' clock pins (at TT the top's worst of 11,676 is 54.7 ps, and the
slice's worst of 5,447 is 49.7 ps). The clock tree check reads every pin of
the clock network, buffers and gates included. At the top the worst pins
over the limit are the clock port buffer and then the clock gate branches
of ``u_merge_lower_first`` and ``u_merge_hub``, and in the slice the feed
trunk.

Flat timing of top-eco-6 with slice-fix-2 gives -36.2 ps of setup at SS on
3 endpoints and -10.9 ps of hold at FF on 48 endpoints in ``func``, and
-11.0 ps of hold at FF on 229 endpoints in ``shift``. Setup in ``shift``
passes with 212.6 ps. Every miss crosses a slice boundary. The setup misses
of ``func`` are the three port paths under Port budgets. The worst hold
paths of ``func`` run from the completion registers of slices 3, 4 and 5
into the top's lower merge FIFOs, and those of ``shift`` add the media
response data into slices 1 and 4.

Timed through the slice's views, the top meets hold at FF with at least
8.9 ps, and with 12.2 ps at the FIFO entry fed by ``u_slice4``'s
``cpl_data[35]``, where the netlists give -10.9 ps. There the fast view
gives 255.6 ps from the slice's clock pin to the port and the netlist about
232 ps. The views' 60 ps clock transition explains about 4 ps of the 23 ps,
and the rest is not yet explained.

Beyond the comparison of each extraction with the flow's, the hand-off
views of top-eco-6 and slice-fix-2 were checked only by reading each Liberty
view into OpenSTA and both LEFs into OpenROAD. No chip-level floorplan, route
or timing run has read them.
