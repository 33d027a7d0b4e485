Lewisia-ISU integration notes
=============================

Lewisia-ISU is delivered to chip integration as one hard block, ``isu_top``,
which holds the eight ``isu_slice`` instances. The block is L-shaped. The CXL
link controller sits in the notch and abuts the block on the notch's two
inner edges, and the eight media channel controllers connect on the outer
edges, each beside its own slice. The behaviour at the ports is specified in
the Lewisia-ISU ports and registers document, and the sizes are derived in
the Lewisia-ISU design plan.

The block is not signed off. The views described here are built by
``make handoff`` from the final databases of runs top-route-2 (``isu_top``)
and slice-route-7 (``isu_slice``), and every figure below names the run that
produced it. The open items are listed under Open items.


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
     - top-route-2
   * - ``isu_slice``
     - 261.144 x 80.000 um
     - slice-route-7

The box is 2 x (8 + slice width + 50) um wide, for a media strip, a slice
and the spine on each side of the notch's left edge, and 6 x slice height +
5 x 11.968 um high. The notch is the upper right quarter of the box. ASAP7's
technology LEF defines no overlap layer, so the LEF cannot give the L as an
overlap shape. The block's ``SIZE`` is therefore the whole box, and its
obstructions cover only the L, on M1 to M9 and the threshold voltage layers. The notch and the Pad
layer carry no obstruction. The chip floorplan must let the link controller
stand inside the block's box, in the notch, and must route nothing across
the L on M1 to M9.


Pins
----

Every signal pin of ``isu_top`` is on M4, M5 or M6 at a two-track pitch. The
positions below are read from the hand-off LEF of top-route-2, with x and y
from the lower left corner of the box.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Pins and layers
   * - ``host_req_*``, ``host_rwd_*`` (M2S)
     - notch's left edge, x = 319.144
     - y 270.9 to 306.5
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
     - y 460.9 to 521.8 for channel 0, each next channel 91.968 lower
     - 1,090 per channel, 613 on M4 and 477 on M6
   * - ``media6_*``, ``media7_*``
     - right edge, x = 638.288, channel 6 at the bottom
     - y 1.0 to 62.0 for channel 6, 93.0 to 154.0 for channel 7
     - 1,090 per channel, 613 on M4 and 477 on M6

Each media pin stands level with the slice pin that it feeds, across the 8 um
strip that holds its port buffer.


Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``, always on. Its supply
pins are the 30 ``VDD`` and 30 ``VSS`` straps on M9 (1.6 um wide, 21.6 um
pitch), which run the full height of the left column and up to the notch on
the right. The chip must feed them through bumps on the Pad layer at the
block's bump sites, since the static IR drop was analysed with the supply
entering there.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - bump sites
     - 69 for ``VDD`` and 69 for ``VSS``, 16 um pads on a 43.2 um square
       array, the two nets alternating in both directions
     - top-route-2 grid
   * - site centres
     - y = 21.6 + 43.2 k um. ``VDD`` columns at x = 8.56 + 43.2 j um and
       ``VSS`` columns 2.4 um left of them, each on a strap of its own net.
       Sites whose pad would leave its strap, at the die edges and the
       notch, are left out.
     - top-route-2 grid
   * - power at SS on the throughput workload
     - 192.4 mW, of which 174.8 mW in the eight slices (21.85 mW each, 15 mW
       of it in the memory macros)
     - top-route-2 and slice-route-7 sign-off
   * - static IR drop in the top's grid
     - 4.55% on ``VDD``, 4.75% on ``VSS``, against a share of 1.75%
     - top-route-2 sign-off
   * - static IR drop inside a slice
     - 0.62%, against a share of 0.75%
     - slice-route-7 sign-off

The 2.5% limit per rail covers the block from its bumps to its cells. The
drop in the package and bumps is the chip's own.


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

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree must clock the link and channel controllers' registers
at that arrival after the block's clock pin. The top's trunk is balanced so
that its own registers and those inside the slices are clocked together
(785 and 772 ps at SS after the tree, top-route-2). The table gives the mean
and the spread of arrivals, the slices' own insertion included, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Mean register arrival
     - Earliest and latest register
   * - ``core_clk``, SS
     - 789 ps
     - 646 to 959 ps
   * - ``core_clk``, TT
     - 557 ps
     - 489 to 760 ps
   * - ``core_clk``, FF
     - 429 ps
     - 379 to 645 ps
   * - ``ring_clk``, SS
     - 386 ps
     - 325 to 477 ps
   * - ``ring_clk``, TT
     - 288 ps
     - 247 to 362 ps
   * - ``ring_clk``, FF
     - 235 ps
     - 202 to 296 ps

The means are from the sign-off of top-route-2, and the spreads from the
hand-off sessions on the same database. The latest ``core_clk`` register at
SS, ``u_dispatch.req_valid[1]``, is also the one that breaks the port
register window. Port registers may lie at most 62.5 ps from the mean. One of
2,393 lies 99 ps after it at SS (top-route-2 sign-off), and that is open.

The top's Liberty views carry no clock tree arcs. ``write_timing_model``
took the network delay to a slice's clock pin without the slice's own
insertion wherever a slice held the earliest or latest sink, so the arcs
were wrong (the fast view's ``core_clk`` minimum came out above its maximum),
and the views session drops them. The table above stands in their place. The
slice's views keep theirs, which the top reads.


Port budgets
------------

Each mode has its own SDC. The input and output delays below are the time
outside the block, counted from the mean clock arrival. Every minimum delay
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Load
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

The block does not meet all of its budgets yet (top-route-2 sign-off,
``func``):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Where
   * - setup, SS
     - -123 ps, 16 endpoints
     - ``media1_req_ready`` into slice 1's credit logic
   * - hold, FF
     - -61 ps, 2,245 endpoints (-29 ps at TT, -4 ps at SS)
     - ``media6_rsp_data`` into slice 6

Until they are closed, a channel controller's request ready must arrive up
to 123 ps earlier than its budget at SS, and its response data must stay
unchanged for 61 ps after the clock at FF.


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
output, so a chain may invert its data. The table gives the polarity that
the flush measured.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0 to 3, through ``u_slice0`` to ``u_slice7``
     - ``core_clk``
     - 10,664 each (1,333 in each slice)
     - as shifted in
   * - 4, through ``u_slice0`` to ``u_slice7``
     - ``ring_clk``
     - 840 (105 in each slice)
     - as shifted in
   * - 5 to 9
     - ``core_clk``
     - 1,924 each
     - as shifted in
   * - 10
     - ``core_clk``
     - 1,925
     - inverted
   * - 11
     - ``ring_clk``
     - 117
     - inverted

The counts and polarities are those of the final netlists of top-route-2 and
slice-route-7, where every chain was flushed in simulation.


Hand-off views
--------------

``make handoff`` builds one folder for each level under
``build/handoff/``, from the level's final database and the GDS, netlist and
extraction that the flow wrote beside it. It stops when one of them is
missing, and fails when its own extraction differs from the flow's. Each
Liberty view is written in an OpenROAD session of its own with one corner
loaded, because a timing model written with several corners loaded can take
the slow clock-to-output into the fast view. Run it as ``make -j2 handoff``.
The listing below is that of top-route-2 and slice-route-7.

.. list-table:: ``build/handoff/isu_top/``
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``isu_top.gds``
     - 362.6 MB
     - layout with the eight slices merged
   * - ``isu_top.lef``
     - 1.7 MB
     - abstract with pins, supply straps and the L of obstructions
   * - ``isu_top_slow.lib``, ``isu_top_typical.lib``, ``isu_top_fast.lib``
     - 8.5 MB each
     - timing model of mode ``func`` at SS (0.63 V, 100 C), TT and FF
   * - ``isu_top.v``
     - 104.3 MB
     - netlist with scan, the slices as ``isu_slice`` instances
   * - ``isu_top.spef``
     - 205.1 MB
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
     - 77.9 MB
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
     - 15.0 MB
     - netlist with scan
   * - ``isu_slice.spef``
     - 89.8 MB
     - extraction of one slice
   * - ``isu_slice_func.sdc``, ``isu_slice_shift.sdc``
     - 4 kB each
     - constraints of the slice as the top sees it
   * - ``SHA256SUMS``
     -
     - checksums of the files above

Chip-level timing can use the top's Liberty alone, or both netlists with
both extractions, the slice's read once for each of the eight instances.
The kit has one set of extraction rules, so every corner reads the same
SPEF. ``write_timing_model`` counts a port's driving cell into every arc,
which the chip then counts again, so the Liberty views are written from the
functional SDC without ``set_driving_cell``. The memory macros have a
typical-only model with a 10% derate, so every figure on a path through them
is an estimate. The completion and write buffers hold a read word on the
64x256 macro's output while a write goes to another line, so a memory that
replaces that macro must keep its output from one read to the next.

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
   * - ``isu_top`` (top-route-2)
     - -111.7 ps
     - -4.1 ps
     - -26.1 ps
     - -58.0 ps
   * - ``isu_slice`` (slice-route-7)
     - -153.2 ps
     - -88.8 ps
     - -76.2 ps
     - -86.6 ps


Open items
----------

No level has passed its sign-off, and the views rest on layouts that still
break the rules below. Every item stands with its figure in the project's
pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - ``isu_top`` (top-route-2)
     - ``isu_slice`` (slice-route-7)
   * - routing
     - 279 router violations, most in the spine at (310, 287) um
     - 413 router violations at the completion buffer corner
   * - DRC
     - 16 markers in the 692 of 3,456 windows that the deck read
     - 84 markers
   * - LVS
     - 34 shorts, ``VDD`` and ``VSS`` to signals among them
     - 29 shorts
   * - setup and hold
     - see Port budgets
     - -153 ps setup at SS, -101 ps hold at SS, inside the slice
   * - port register skew
     - 99 ps at SS against 62.5 ps
     - 128 ps at SS against 62.5 ps
   * - clock pin slew
     - 71 ps at TT against 60 ps, 9 pins
     - 91 ps at TT against 60 ps, 10 pins
   * - slew at other pins
     - 1,449 pins over 320 ps at SS
     - 2,739 pins over 320 ps at SS
   * - static IR drop
     - 4.55% and 4.75% against 1.75%
     - passes

Flat timing of both final netlists with their extractions gives -153 ps of
setup and -85 ps of hold, both inside a slice, and -126 ps of setup and
-44 ps of hold across a slice boundary (top-route-2 with slice-route-7).
Beyond the comparison of each extraction with the flow's, the hand-off
views were checked only by reading each Liberty view into OpenSTA and both
LEFs into OpenROAD. No chip-level floorplan, route or timing run has read
them.
