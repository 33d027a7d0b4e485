Floorplan
=========

Lewisia-ISU is laid out as two levels. The slice ``isu_slice`` is hardened once
and placed eight times in the L-shaped top ``isu_top``. Both floorplans are
built by the scripts in ``flow/slice`` and ``flow/top``, which find every macro,
slice and port by query, and ``scripts/check_floorplan.tcl`` holds the placed
databases to the rules below. Each figure names the run that made it; slack
is at the slow corner (SS, 0.63 V, 100 C). The macros have a typical view only, so figures
on paths through them are estimates.

Slice
-----

Size
~~~~

The slice height is fixed at 80 um by the top: six slices and five channels
of just under 12 um make the 539.84 um column. The width gives 54%
utilization in the finished slice, where utilization counts cells, taps and
macros over the core; the Lewisia-ISU plan derives it in its section on the
slice's size and outline. The core is 4,905 sites (264.87 um) by 292 rows
(78.84 um), and the die, with pin bands of 2.16 um on the short sides and
0.54 um on the long sides, is 269.19 x 80.00 um.

Routing demand
~~~~~~~~~~~~~~

The slice is a data path between two ports. The request data (512 bits)
enter at the top port and are written into the write buffer, whose read data
leave at the media port, and the response data (512 bits) enter at the media
port and are written into the completion buffer, whose read data leave at
the top port. Every bit crosses each vertical cut of the slice once in each
direction, so whatever the order of the macros, every 64x256 macro column is
crossed by 1,024 data wires, and each pair's channel takes 1,042 macro pins.
Over a macro only M6 runs horizontally, since the macros block M1 to M4.

The table gives, for each column, the most horizontal wires that cross one
vertical cut in the global route's guides, against the horizontal tracks at
that cut. Tracks are counted on the track grid less the supply rails,
straps and macro blockages, at the share that the layer adjustments leave
(M2 65%, M4 80%, M6 90%), and scaled to the router's own totals (GRT-0053),
which count M2 at 86% and M4 at 94% of that. Figures are from the placed
databases, routed globally without a clock tree: the bottom row of
slice-route-7 and the centred row of slice-floorplan-1 (run record
slice-floorplan-1).

.. list-table::
   :header-rows: 1

   * - column
     - tracks
     - wires, bottom row
     - share
     - wires, centred row
     - share
   * - media end
     - 3,156
     - 1,996
     - 63%
     - 1,902
     - 60%
   * - ``write_buffer_low``
     - 1,848
     - 1,190
     - 64%
     - 1,301
     - 70%
   * - ``write_buffer_high``
     - 1,848
     - 1,354
     - 73%
     - 1,321
     - 71%
   * - queue and gap
     - 2,375
     - 2,058
     - 87%
     - 1,537
     - 65%
   * - middle column
     - 3,156
     - 2,898
     - 92%
     - 2,878
     - 91%
   * - completion buffer, low macro
     - 1,848
     - 1,831
     - 99%
     - 1,478
     - 80%
   * - completion buffer, high macro
     - 1,848
     - 1,287
     - 70%
     - 1,201
     - 65%
   * - tag table and top end
     - 3,156
     - 2,079
     - 66%
     - 1,842
     - 58%

With the row on the core's lower edge, the data wires that end on macro pins
between 0.5 and 47 um could use only the M6 over the macros, and the rest
climbed over a macro's upper corner to reach M2 and M4. Every such jog, and
every pin that left a channel, passed an upper corner or the channel's one
mouth. In slice-route-7, 567 of the 966 tracks of overflow were vertical,
and the run record's largest bins lay at the completion buffer's upper left
corner (x 140 to 160 um, y 20 to 60 um, 467 tracks) and at its channel's
mouth (x 180 to 200 um, 122 tracks). The slot and pick logic also spilled out
of the middle column over the completion buffer's low macro, where the cut
reached 99% of its tracks.

The middle column stays at 91% with either row. Its cut carries the 1,024
data wires and about 1,850 of the age matrix's own wires, which a wider
column does not reduce, since the matrix's wires per cut follow the
column's height. It is the one column over the 85% goal.

Slice height
~~~~~~~~~~~~

The 80 um height came from the first floorplan's column of six slices, and
the die-area goal allows up to about 104 um at the same area. A taller slice
adds horizontal tracks over every column, about 40 a micron, but its core is
narrower at the same utilization, while the macro row keeps its length:
four 64x256 macros, two 14 um channels, both register files, their gaps and
both ends take 209.7 um. At 88 um the middle column would be about 24 um wide,
against the 33 um that the age matrix's 1,450 um2 of cells need at the
region's density, and two rows of macros, or stacked pairs, leave a macro
column only M6 and one channel's width of M2 and M4 for its 1,024 data
wires. The slice therefore stays 80 um high, and the macro row is
rearranged to split the corner demand.

Macro row
~~~~~~~~~

Every macro has its signal pins on its left edge on M4, 521 pins of a
fakeram7_64x256 at 48 nm and 208 of a fakeregfile_64x64 at 96 nm. The row
stands near the middle of the core height, so that every macro has rows of
cells above and below it and every channel opens at both ends. Each 64x256
pair stands at its own end and faces its pins into a 14 um channel, the left
macro mirrored (MY). The queue stands in the middle column beside the write
buffer's back, facing its pins into a 7 um gap, because its reads feed the
media request. The tag table is written from the top port and read out to
it, so it stands 2 um behind the completion buffer, facing the top end. The
rest of the middle column, 47.1 um wide, holds the age matrix.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
     - use
   * - ``u_issue.u_write_buffer_low``
     - MY
     - 13.16 to 46.41
     - 15.70 to 62.50
     - write buffer, bits 255:0
   * - ``u_issue.u_write_buffer_high``
     - R0
     - 60.41 to 93.66
     - 15.70 to 62.50
     - write buffer, bits 511:256
   * - ``u_issue.u_queue``
     - R0
     - 100.66 to 109.02
     - 26.50 to 54.50
     - request queue, pins out to the write buffer
   * - ``u_completion.u_buffer_low``
     - MY
     - 156.12 to 189.37
     - 15.70 to 62.50
     - completion buffer, bits 255:0
   * - ``u_completion.u_buffer_high``
     - R0
     - 203.37 to 236.62
     - 15.70 to 62.50
     - completion buffer, bits 511:256
   * - ``u_completion.u_tag_table``
     - MY
     - 238.62 to 246.98
     - 26.50 to 54.50
     - tag table, pins out to the top end

The 64x256 macros are placed 56 rows above the core's lower edge and the
register files 96 rows, and place_macro moves each origin onto the M4 track
grid. With 2 um halos this leaves 48 rows (12.96 um) below the 64x256 macros
and 55 rows (14.85 um) above them. Each channel has 311 M3 and about 250 M5
tracks across it, against 400 and 319 in an 18 um channel, but it opens at
both ends, so the pins below its middle leave downwards. The 8 um taken from
the channels widens the middle column.

The channel width was chosen by global routes of the placed slice without a
clock tree (run slice-floorplan-1): 687 tracks of overflow for the bottom
row, and 43, 514 and 40 for the centred row with 14, 16 and 18 um channels.
With 16 um channels, and with a 14 um write channel and a 16 um completion
channel (361 tracks), the slot and pick logic again spilled over the
completion buffer's upper left corner. With 14 um channels the overflow
left lies across the completion channel's lower mouth.

The age matrix and pick (2,016 flops and about 6,400 gates) must not spread
along the strips above and below the macros, where several hundred of its
nets would cross every macro column. It is held in the middle column for
global placement by a region, together with the slot registers, whose
logic otherwise stood in the strips beside the completion buffer and sent
about 180 nets across its edge (slice-route-9). Synthesis keeps only the
flops' names, so the region's members are found by connectivity: the matrix
flops and the slot registers, every gate that they drive, level by level,
and every gate that drives only members, 10,242 cells in all. The region is
removed before repair, so that new buffers are legalized freely.

Earlier rows are kept in the run records. In slice-route-4 the tag table
stood at the column's foot, facing in, and its 64 read data bits crossed its
own body, which made 949 of the 1,217 tracks of overflow. A trial with the
tag table at the top of the top end, the media end at 8 um and a 4 um lane
between the age matrix and the completion buffer left 2,031 tracks of
overflow at placement (slice-route-5).

Pins
~~~~

The media port (1,090 pins) is on the left short side and the top-facing port
(broadcast in, completion out, ring, clocks, resets and scan, 1,161 pins) on
the right. An 80 um side has 1,666 M4 tracks and 1,250 M6 tracks. Pins use
both layers at a pitch of two tracks, which gives 833 M4 and 625 M6 sites, or
1,458 a side. The placed order on each edge is taken from a placement without
pins, so each pin lies level with the logic that it serves.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - on M4
     - on M6
     - sites
   * - left (media)
     - 1,090
     - 607
     - 483
     - 1,458
   * - right (top-facing)
     - 1,161
     - 611
     - 550
     - 1,458

The core stops 2.16 um short of both short sides, so no supply strap enters the
pin band.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, VDD and VSS, the slice's supply pins
     - 0.288
     - 5.4

M5 crosses the macros and drops onto their M4 supply stripes. A row piece
between two macros narrower than 9.5 um gets an M5 pair in its middle, and
a wider piece beside a macro whose first regular pair lies more than half a
pitch from its end gets a pair 0.3 um from that end, so that no row end is
fed along its rails alone from afar. Nothing above M6 is used, and signals
route on M2 to M6. Taps stand every 25 um in each row.

Scan
~~~~

After the floorplan every DFFHQN is replaced by the SDFH of the same drive,
with SE on ``scan_en``. SDFH has only QN, so each chain inverts at every stage.
After global placement the chains are stitched in a serpentine through 10 um
bands of the core. A synchronizer's first stage (a register named
``stage_first`` inside an ``isu_sync2``) is always stitched directly ahead of
the register that it drives, so no chain ends on it.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
   * - 0 to 3
     - ``core_clk``
     - 1,330, 1,331, 1,331, 1,331
   * - 4
     - ``ring_clk``
     - 105

Placement
~~~~~~~~~

Global placement is timed and routability driven at a target density of 0.5,
with the scan enable held at 0 and the age matrix region in place. Repair
then frees the scan enable, so that its net is built as a fanout tree (at
most 24 loads a driver), and holds it at 0 again for setup repair to the
set-up's placement margin (205 ps).

.. list-table::
   :header-rows: 1

   * - figure (run slice-route-12)
     - value
   * - die
     - 269.19 x 80.00 um
   * - core
     - 264.87 x 78.84 um
   * - utilization, placed and after the tree
     - 50% and 52%
   * - worst setup slack, SS, placement parasitics
     - +198.7 ps
   * - global route overflow
     - 0 tracks
   * - worst setup slack, SS, at global route after repair
     - -20.6 ps

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - value (um)
   * - box width
     - 2 x (8 media strip + 269.19 slice + 50 spine)
     - 654.38
   * - box height
     - 6 x 80 slice + 5 x 11.968 channel
     - 539.84
   * - notch
     - upper right quarter, from (327.19, 269.92)
     - 327.19 x 269.92

Slices 0 to 5 stand in the left column, 8 um from the left edge, from the top
edge down, with their media ports facing left. Slices 6 and 7 are mirrored
(MY), 8 um from the right edge, with slice 6 at the bottom edge. Channels
between stacked slices are 11.968 um, which keeps every slice on the M4 and
M6 track grid (a pitch of 91.968 um, a multiple of 0.192 um). The spine is the 50 um column between the
slices and the notch's left edge. The hub is the area under the notch's bottom
edge and above slice 7, joined to the spine by the 100 um gap between slices 5
and 6.

Pins
~~~~

Each media pin stands level with the slice pin that it connects to, on the
same layer, so its wire crosses the 8 um strip straight, and its port buffer
sits in the strip. The M2S pins fill the notch's left edge upward from its
corner on M4 and M6 at two tracks. The ring pins, the S2M pins, then clocks,
resets and scan fill the notch's bottom edge rightward from the corner on M5 at
two tracks.

Edge blockages
~~~~~~~~~~~~~~

Before placement, ``flow/top/edge_blockages.tcl`` blocks strips of 0.3 um
along the obstructions' edges on the routing layers that carry no pin there,
so that no wire meets an edge: outside each slice's left and right edges
M2, M3 and M5, with M7 on both sides and a placement blockage outside; at
the notch's left edge M2 and M3, which leave the M2S pins their vias from M5
and M7; at the notch's bottom edge M2, M3, M4, M6 and M7. The script's
comments give the markers that each strip answers.

Power grid
~~~~~~~~~~

The top's grid carries the supply from bumps on M9 down to the M6 straps of
the eight slices and to the M1 and M2 rails of the top's own rows. Its share
of the static drop is 1.75% of 0.63 V, 11.0 mV on each rail, and the slice's
own grid adds at most 0.75% below it.

Current
^^^^^^^

Each slice counts with the power of its own sign-off run and the top's own
cells with the rest of the top's run.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current at 0.63 V (mA)
     - run
   * - one slice (15.04 mW of it in the macros)
     - 21.85
     - 34.7
     - slice-route-7 sign-off
   * - eight slices
     - 174.79
     - 277.4
     - slice-route-7 sign-off
   * - the top's own cells
     - 17.65
     - 28.0
     - top-route-2 sign-off, less the slices
   * - each rail in all
     - 192.44
     - 305.5
     - top-route-2 sign-off

The L-shaped die covers 0.258 mm2, so the mean density is 0.745 W/mm2. The
slices draw 91% of the current, and the drop analysis takes a hardened
block's current at the middle of each of its pin shapes. A slice therefore
loads the top's grid at one point of each of its 15 M6 straps a net, all on
its vertical centre line, and those points are joined inside the instance.
The grid is sized for that load, so it must bring 34.7 mA to each centre line
with little drop.

Resistance
^^^^^^^^^^

M1 to M7 and the vias take the platform's RC set-up of the
OpenROAD-flow-scripts asap7 platform, which gives ohms per micron at the
technology LEF's minimum width. The platform gives M8 and M9 none. The
platform's extraction rules give them 0.338 and 0.356 ohm a
square, and the sign-off drop analysis reads 0.401 ohm a square, which is
the value used here.

.. list-table::
   :header-rows: 1

   * - layer
     - ohm/um at minimum width
     - ohm a square
     - strap (um)
     - ohm/um of strap
     - pitch of one net (um)
     - mesh ohm a square
   * - M6 (slice)
     - 11.86 at 0.032
     - 0.380
     - 0.288
     - 1.32
     - 5.4
     - 7.1
   * - M7 over the slices
     - 12.53 at 0.032
     - 0.401
     - 0.544
     - 0.74
     - 5.4
     - 4.0
   * - M7 elsewhere
     - 12.53 at 0.032
     - 0.401
     - 0.544
     - 0.74
     - 10.8
     - 8.0
   * - M8
     - 8.45 at 0.04
     - 0.401
     - 1.6
     - 0.25
     - 5.4
     - 1.35
   * - M9
     - 8.89 at 0.04
     - 0.401
     - 1.6
     - 0.25
     - 5.39
     - 1.35

.. list-table::
   :header-rows: 1

   * - cut
     - ohm a cut
     - array at a crossing
     - cuts
     - ohm
   * - V6
     - 8.2
     - 0.544 x 0.288 um at 0.078 um
     - 28
     - 0.29
   * - V7
     - 8.2
     - 0.544 x 1.6 um at 0.078 um
     - 147
     - 0.056
   * - V8
     - 6.3
     - 1.6 x 1.6 um at 0.114 um
     - 196
     - 0.032

Sizing
^^^^^^

In the grid of top-route-2 the nearest M7 strap of a net stood 4.1 um from a
slice's centre line on one side and 6.7 um on the other. Each M6 strap reached
it through 3.4 ohm of M6, 0.23 ohm for the 15 straps together, which alone is
7.8 mV at 34.7 mA. The M8 and M9 mesh at 21.6 um had 5.4 ohm a square and its
bumps stood off the centre lines, so the slice's current crossed tens of
microns of it. That run dropped 28.7 mV on VDD (in ``u_slice6``) and 29.9 mV
on VSS (in ``u_slice0``).

The grid is derived from the centre line upward.

* M7 over each slice has a grid of its own on the 5.4 um pitch of the slice's
  M6 pairs, measured from the slice's left edge, with one VDD and VSS pair
  astride the centre line. Each M6 strap then meets M7 0.31 um from its load
  point, 0.41 ohm of M6 and 0.29 ohm of V6, which is 0.047 ohm for 15 straps
  and 1.6 mV. Every part of a slice has a feed within 2.7 um, and the slice's
  own analysis, which is fed at these vias, gets 705 points a rail instead of
  360. M7 straps 0.544 um wide (the widest in the width table) at 0.072 um
  spacing take 20% of M7 over the slices. Elsewhere M7 keeps 0.544 um at
  10.8 um. In top-route-2 the top's signals used 4.5% of its M7 track length.
* M8 runs on the same 5.4 um pitch, and each M8 pair is centred on a pair of
  slice M6 straps, so the V7 array on every M7 strap stands beside its V6
  array. The slice pitch in y (91.968 um) is no multiple of 5.4 um, so the
  rows follow the median slice and the other slices stand up to 0.5 um off.
  That leaves less than 0.5 um of M7 on each strap, under 0.9 mV.
* M8 and M9 carry no signals, so they take 1.6 um straps (passed by the deck)
  at 1.0 um spacing, the spacing that the deck asks between edges of 1 um and
  longer, on a 5.4 um pitch. That gives 1.35 ohm a square in each direction,
  a quarter of the old mesh. The M9 pitch divides the distance between the two
  slice columns' centre lines (361.14 um) into 67 steps, 5.390 um, so an M9
  pair stands astride every centre line.
* The bumps stand on the centre lines, described below, so a slice's current
  leaves its pad almost straight down the via stack.

This leaves 11.0 - 1.6 - 0.9 = 8.5 mV for the mesh and the bumps, which the
measurement below checks. V6 arrays use a cut pitch of 0.078 um, V7 the
default and V8 0.114 um. The flow script stops when an M6 strap of a slice
takes no M7 via, and reports the nearest via to each centre line (0.308 um).

Bumps
^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - columns
     - on the two slice centre lines (x 138.572 and 499.716 um) and every
       45.143 um from them, 361.14 um divided into 8 steps
   * - rows
     - 45.984 um apart, half the slice pitch, from 17.008 um, so each slice
       has one bump of each rail on its centre line
   * - rails
     - VDD and VSS alternate in both directions
   * - pad
     - 16 um square, feeding every M9 strap of its net wholly under it
       (two or three) at points 1.6 um apart
   * - sites
     - 57 a rail, 1,500 feed points on VDD and 1,470 on VSS
   * - current
     - 5.4 mA a bump on average

Sites whose pad would leave the die or the straps' ends are left out.
``scripts/power_sources.tcl`` writes the sites from the built grid into the
sources file that sign-off reads. Both flow scripts find the slices, their
width, their M6 pin pitch and their stacking pitch by query. A taller and
narrower slice of the same area (104 x 201 um) keeps 34.7 mA on 19 straps a
net, which lowers the entry drop, and gets columns 43.0 um apart.

Measurement
^^^^^^^^^^^

The grid was built by ``flow/top/pdn.tcl`` on a copy of the floorplan of
top-route-2 (prototype top-grid-1). Its drop was taken with
``analyze_power_grid`` at the slow corner, each slice at 21.85 mW, each of
the top's cells at its power and place from top-route-2, and the feed points
of the sources file as the only sources. The same method on the old grid
gives exactly the sign-off figures of top-route-2.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - old, top-route-2 (690 bump points a rail)
     - 4.55% (28.7 mV, ``u_slice6``)
     - 4.75% (29.9 mV, ``u_slice0``)
   * - M8 and M9 at 5.4 um, pads on every strap under them
     - 1.96%
     - 2.45%
   * - and an M7 pair astride each centre line
     - 1.08%
     - 1.29%
   * - and the bumps on the centre lines
     - 0.70%
     - 0.72%
   * - as built by the flow, top-grid-1
     - 0.67% (4.2 mV, top cells in the spine at (314, 293) um)
     - 0.64% (4.0 mV, ``u_slice0``)

The three middle rows are trials on the same floorplan. In top-grid-1 the
slices drop 2.8 to 3.9 mV on VDD and 3.0 to 4.0 mV on VSS. With the slice's
0.60% and 0.62% the two levels add to 1.27% on VDD and 1.26% on VSS against
2.5%.

The slice's own drop depends on where the top's vias feed it. On the routed
slice of slice-route-7 the same method gives 0.74% on VDD and 0.88% on VSS
with the old feed points and 0.59% and 0.61% with those of top-grid-1. Sign-off
read 0.60% and 0.62% with the old points, so the method reads higher than
sign-off on the slice (at the tag table's corner), and the slice's figure is
taken again in its next sign-off run.

The kit's deck, run on five windows of the top-grid-1 grid (the centre lines
of both slice columns with their channels, the left media strip and the
spine at the notch corner), finds only the via classes that stock blocks
break too. The M8 and M9 spacing markers that the old grid shows in the same
windows are gone. The whole deck has not been run on this grid.

Placement
~~~~~~~~~

The top's own registers are swapped to scan flops after the floorplan and
stitched into chains 5 to 11 after global placement. Chains 0 to 4 pass through
the slices as the RTL wires them. Every switching port gets a buffer of the
top's own (4,843 inputs and 5,124 outputs). Global placement is timed only: in
routability mode it stalled at 78% overflow after its last inflation round.
The slices are timed through the placed slice's timing view, whose clock
insertion is left out, so slice clocks are ideal like the top's.

.. list-table::
   :header-rows: 1

   * - figure (run top-route-5)
     - value
   * - box
     - 654.38 x 539.84 um, notch 327.19 x 269.92 um
   * - scan chains 5 to 10 and 11
     - 1,926 or 1,927 registers each, and 117
   * - worst setup slack, SS
     - +108.5 ps
   * - total negative slack, SS
     - 0

The top's logic gathers in the spine beside the M2S pins and in the hub under
the corner, as planned.

Checks
------

``make check-floorplan-slice`` and ``make check-floorplan-top`` run
``scripts/check_floorplan.tcl`` on the placed database of each level. It fails
on the first database that breaks any of these rules, and when the database is
missing.

.. list-table::
   :header-rows: 1

   * - rule
     - slice
     - top
   * - signal routing layers stored in the database
     - M2 to M6
     - M2 to M7
   * - supply straps
     - M1, M2, M5, M6
     - M1, M2, M5 to M9
   * - utilization (cells, taps and macros over the core)
     - 54% within 2 points
     -
   * - macros
     - four fakeram7_64x256 and two fakeregfile_64x64, fixed, R0 or MY, each
       facing its pins into 6 um of rows inside the core, the two halves of
       each buffer facing each other across 10 to 18 um, the queue facing the
       write buffer's back across 6 to 8 um, the tag table facing the top end
     -
   * - keep-outs
     - no cell within 2 um of a macro or in the pin bands, no M6 strap in the
       pin bands
     - notch closed to placement and routing
   * - pins
     - media port on the left edge, the rest on the right, on M4 or M6, at two
       tracks
     - M2S within 80 um of the notch corner on its left edge, S2M within
       100 um on its bottom edge, ring within 10 um of the corner, each media
       port on the outer edge beside its slice, on M4 to M6 at two tracks
   * - outline
     -
     - an L whose notch is the upper right quarter of the box
   * - slices
     -
     - 0 to 5 in R0 stacked from the top edge, 6 and 7 in MY from the bottom
       edge, channels at most 12 um, media strips 8 um
   * - scan
     - chains 0 to 3 on ``core_clk`` and 4 on ``ring_clk``, every register a
       scan flop on exactly one chain, a synchronizer's first stage followed by
       the register that it drives
     - chains 0 to 4 through ``u_slice0`` to ``u_slice7`` in order, the top's
       own registers on chains 5 to 10 (``core_clk``) and 11 (``ring_clk``)

A copy of an earlier placed slice with one write buffer turned, one media
pin moved to the right edge and one chain cut failed with six errors:

.. code-block:: text

   FAIL chain 3: after 420 registers the chain has 0 next stages
   FAIL 1331 of 5428 registers are on no chain
   FAIL 2 pins on the right edge on M4 closer than two tracks
   FAIL 1 media pins off the left edge
   FAIL u_issue.u_write_buffer_low.u_macro faces its pins away from the logic (no 10 um channel at x 53.7 to 63.7)
   FAIL 1409 cells inside a macro halo of 2.0 um or the pin bands
   check_floorplan: isu_slice FAILED, 6 errors

A copy of the placed slice of slice-floorplan-1 (14 um channels) with the
write buffer's low macro turned to R0 in place fails on the planned facing:

.. code-block:: text

   FAIL u_issue.u_write_buffer_high.u_macro faces its pins away from the logic (no 6 um channel at x 54.4 to 60.4)
   FAIL u_issue.u_write_buffer_low.u_macro has its pins on the left, planned right into a gap of 10 to 18 um (-19.25 um)
   FAIL u_issue.u_write_buffer_high.u_macro has its pins on the left, planned left into a gap of 10 to 18 um (-19.25 um)
   FAIL 1841 cells inside a macro halo of 2.0 um or the pin bands
   check_floorplan: isu_slice FAILED, 4 errors
