Lewisia-ISU design plan
=======================

Lewisia-ISU is built as two levels on ASAP7 at an 800 MHz core clock.
``isu_slice`` holds one media channel's queues, buffers and completion pick,
and is hardened once and placed eight times. ``isu_top`` holds the host
interface, the address decode, the request broadcast, the completion merge,
the global registers and the eight slice instances. The behaviour at the ports
and registers is specified in the Lewisia-ISU ports and registers document,
and this plan gives the structure, floorplan and clocking that implement it.

Sizes are taken from the first synthesis and placement of both levels. The
macros have typical-only Liberty, so every timing and power figure that rests
on them is an estimate until it is measured on the routed design.


Units
-----

.. list-table:: ``isu_top``
   :header-rows: 1

   * - Unit
     - Contents
   * - Host ingress
     - a two-entry skid buffer on Req (66 bits) and on RwD (579 bits), with
       registered readies
   * - Decode
     - Req and RwD arbitration, eight decoders compared in parallel, and a
       two-stage position and DPA calculation with modulo and division by 3
       over the 44-bit line index
   * - Slot credits
     - one counter of 0 to ``ENTRIES`` for each slice, and a register of each
       slice's write hold
   * - Broadcast
     - one 584-bit register for each floorplan branch (data, DPA, tag, write,
       poison and a one-hot slice select), all loaded at the same edge
   * - Unmapped answers
     - a four-entry FIFO of tag and write flag, the unmapped count and the
       first unmapped address
   * - Completion merge
     - four two-input weighted round-robin stages in the spine and a
       five-input stage at the hub, with registered grants to their inputs.
       Each spine stage holds one two-entry output FIFO, and the hub one such
       FIFO for each host channel. A merged input's weight is summed over the
       slices behind it that have a completion in their output register.
   * - S2M output
     - the heads of the hub's DRS and NDR FIFOs, which drive the host ports
   * - Registers
     - the decoder, weight and unmapped registers and the top's ring node
   * - Reset
     - a synchronizer and a distribution register for each reset

.. list-table:: ``isu_slice``
   :header-rows: 1

   * - Unit
     - Contents
   * - Ingress
     - the slice's request input register (577 bits)
   * - Slot allocation
     - a free list of ``ENTRIES`` slots and the queue bypass
   * - Request queue
     - ``fakeregfile_64x64`` as a FIFO of 54-bit descriptors (DPA 46, write,
       poison, slot 6)
   * - Tag table
     - ``fakeregfile_64x64`` indexed by slot (tag 16, DPA 46, write flag)
   * - Write buffer
     - two ``fakeram7_64x256`` indexed by slot, one 512-bit line each
   * - Media request
     - the media request register, the media credit counter, the limit
       for the slice's tier and the write hold
   * - Media response
     - the media ingress register and the checks that drop a response
   * - Completion buffer
     - two ``fakeram7_64x256`` indexed by slot, passed by a direct
       completion
   * - Slot state
     - waiting, write flag, ready and error flops for each slot
   * - Age pick
     - an ``ENTRIES`` x ``ENTRIES`` age matrix that picks the oldest ready
       slot and clears it in one cycle
   * - Output
     - the slice output register (532 bits)
   * - Registers
     - tier, credit limits, status registers and the slice's ring node

The slice sees the top only through registers. Its outputs to the top come
from flops and its inputs come from top registers, so each side of the
boundary gets 40% of the period (500 ps) and the boundary wires fit in the
rest. The top sends a request to a slice only while it holds a slot credit for
it, and a write only while the slice's write hold is clear, so the slice has
no request ready. Every macro sits behind a wrapper
(``isu_sram_64x256``, ``isu_regfile_64x64``), and every synchronizer and
clock gate likewise (``isu_sync2``, ``isu_clock_gate``).


Pipeline and latency
--------------------

Edge 0 is the transfer at the port, and each later edge is one register
stage. A stage waits only under contention (see Latency and throughput in the
ports and registers document).

.. list-table:: Host request to media request
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - transfer into the Req or RwD skid buffer
   * - 1
     - top
     - host ingress register at the head of the skid buffers
   * - 2
     - top
     - Req and RwD arbitration and the compare of all eight decoders
   * - 3
     - top
     - position and DPA, first half (offset, shift by G, first half of the
       division by W)
   * - 4
     - top
     - position and DPA, second half (position, quotient, DPA, target slice,
       tier check)
   * - 5
     - top
     - broadcast register, with the slot credit spent
   * - 6
     - slice
     - slice ingress register
   * - 7
     - slice
     - slot allocation, with the queue bypassed when the queue and its read
       pipeline are empty and a media credit is free
   * - 8
     - slice
     - media request register, ``mediaN_req_valid`` high

.. list-table:: Media response to host completion, direct
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - slice
     - transfer into the media ingress register, and the tag table read of
       its slot, addressed from the port
   * - 1
     - slice
     - slice output register, and the slot freed
   * - 2
     - top
     - grant of the first spine stage, when it stood on the other input
   * - 3
     - top
     - output FIFO of the first spine stage (slices 0 and 1, slices 5 and 4)
   * - 4
     - top
     - output FIFO of the second spine stage (with slice 2, with slice 3)
   * - 5
     - top
     - hub FIFO of the host channel, ``host_drs_valid`` or
       ``host_ndr_valid`` high

A response goes direct when the read stage is empty, the output register is
free or leaving, and its tag entry was read at its transfer edge. The tag
table is read early in every cycle in which the picked slot is not read and
the read stage neither loads nor holds the table's output. Any other response
takes the buffered path through the age pick, which adds three edges in the
slice:

.. list-table:: Media response to slice output, buffered
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - completion buffer write (read data) and slot marked ready
   * - 2
     - age pick of the oldest ready slot into the pick register, its ready
       bit cleared
   * - 3
     - completion buffer and tag table read, and the slot freed
   * - 4
     - slice output register (the macro output is not a flop)

A direct completion therefore uses neither the buffer port nor the pick, and
responses to one slice on consecutive cycles leave it one a cycle. A buffered
read completion takes the port twice, once to write and once to read, and
the pick's read waits while a response is written. A direct completion may
pass completions that wait in the buffer: held back, it would be written to
the buffer as well, and every write holds the pick's read for a cycle. The
pick's read takes the tag table ahead of the early read, so while responses
arrive on consecutive cycles and the output moves, direct completions and
buffered ones alternate, and the slice still returns one completion a cycle.
Buffered completions keep the age order among themselves. The slice flags
each completion to the merge one edge before its output register loads, so
the first of a run is granted in time and the next can go direct as well.

The host readies only pop a hub FIFO and gate the hub's grants, so their
paths end at the hub's grant and pointer registers. An idle stage leaves its
grant on one of its standby inputs (the slices, and the unmapped FIFO at the
hub). A merged stream is granted one edge ahead, when its item enters the
stage before. A completion therefore waits an edge for its grant only where
it enters from a slice that does not hold the standing grant, at a first
spine stage or at the hub. Slices 0, 1, 4 and 5 take 3 or 4 edges at the top.
By the same structure slices 2 and 3, each the only standby input of its
second stage, take 2, and slices 6 and 7, which enter the hub directly, take
1 or 2. Under backlog the merge returns one completion a cycle, as the
workload run measures.

The bounds are counted to the first edge that samples the output high, one
edge after the register that drives it, so an uncontended completion, which
always goes direct, counts at most 6 cycles and a buffered one at most 9. The
testbench's latency run measures 8 cycles for requests and 6 for completions
at most, over 34 uncontended requests and 34 uncontended completions that
reach every slice. It reports only the largest figure, so the shorter paths
of the nearer slices are not measured one by one. The pick register was
added after the first routed slice, where the pick ran from the ready bits
through the age matrix and the slot encoder to the macros' read address in
one cycle and missed setup by 286 ps at the slow corner (run slice-route-5).
It holds a picked slot until its entries are read, and the slot is freed only
at that read, so a new request can never write them first.

A write takes the same path as a read. Its data go to the write buffer at
edge 7, or travel with the request into the media request register when the
queue is bypassed, because the ingress register holds the next request by
then. A write that waits in the queue needs the single write buffer port
twice, and a host write into the buffer wins the port, so while host writes
arrive every cycle the queue could never drain and the bypass would not
return. Once a popped write loses the port, the slice therefore raises its
write hold. The top registers it and sends no write to that slice while it
is set, and the slice clears it when at most two writes remain in the queue
and the descriptor stage that reads it, or when a media credit or the media
request register is not free, since the port then is not what holds the
queue. The next host write reaches the allocation stage four edges after
the hold clears (the hold's top register, the broadcast register, the slice
ingress register and the allocation register), by which time the queue and
its read pipeline are empty, so the bypass takes it. Reads to the slice are
still sent during the hold, unless a held write waits ahead of them at the
end of the decode.


Slice size and outline
----------------------

The slice is sized for 54% utilization when finished, where utilization
counts cells, taps and macros over the core. Its height is fixed at 80 um by
the top's column of six slices and five channels of just under 12 um, which
gives a core of 292 rows (78.84 um). The width comes from the finished area
that a layout measured, and the floorplan script checks it against an
estimate from the synthesized netlist, which must lie within one point of
54%.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - Finished area
     - the slice of slice-fix-2 finished at 56.0% of a core of 256.82 x
       78.84 um (20,248 um2)
     - 11,339
   * - Core width
     - 11,339 / 0.54 / 78.84 um gives 266.3 um; 4,905 sites of 0.054 um
       give 264.87 um, which finishes the same cells at 54.3%
     - 20,882
   * - Die
     - the core with pin bands of 2.16 um on the short sides and 0.54 um on
       the long sides, 269.19 x 80.00 um
     - 21,535
   * - Estimate at the floorplan
     - standard cells of the scan netlist, 2,880 um2 with 5,447 flops, plus
       397 um2 for their scan twins, grown by 35% for taps, port buffers,
       repair, the clock tree and hold buffers, plus 6,693 um2 of macros
       (4 x ``fakeram7_64x256`` at 33.25 x 46.8 um and 2 x
       ``fakeregfile_64x64`` at 8.36 x 28 um): 53.2% of the core
     - 11,117

The first outline was sized for 54% at placement with 10% of growth, and its
clock tree and hold buffers took it to 57.5% (run slice-cts-3). The second,
256.82 um wide, was sized for 54% in the finished slice with 35% of growth,
and the ECO and fix stages took it to 56.0% (slice-fix-2).

The four 64x256 macros stand along the lower long side in facing pairs, each
pair at its own end: the write buffer at the media end, since its read data
leave at the media port, and the completion buffer at the top end, since its
read data leave as the completion. The left macro of each pair is mirrored, so
both face their pins into an 18 um channel. The column between the pairs is
open for the full height, with the queue at its left foot facing its pins out
to the write buffer. The tag table stands behind the completion buffer and
faces the top end, since it is written from the top port and read out to it.
The
age matrix, its pick logic and the ready bits are held in that column during
global placement by a region whose members are found by connectivity, since a
matrix spread along the 33 um strip above the macros put several hundred of
its nets across every macro column. The media end is 11 um and the top end
12 um. The Floorplan document, Slice, gives the positions, and the Slice
floorplan for routing at 80 um run record gives the trials.

The media port is on one short side and the top-facing port on the other.

.. list-table:: Slice pins against an 80 um edge
   :header-rows: 1

   * - Edge
     - Pins
     - Sites
     - Use
   * - media side
     - 1,090 (request 568, response 522)
     - 1,458
     - 75%
   * - top side
     - 1,161 (broadcast 577, completion 532, ring 35, tier 2, clocks, resets
       and scan 15)
     - 1,458
     - 80%

An 80 um edge holds 1,666 M4 tracks (48 nm pitch) and 1,250 M6 tracks (64 nm
pitch). Pins go on both layers at a two-track pitch, which gives 833 + 625 =
1,458 sites. The M6 power straps are kept out of the pin bands, and the 297
spare sites on the top side leave room for them. The slice routes on M1 to
M6, with power on M1 and M2 rails and M5 and M6 straps.


Top size and outline
--------------------

Slices cannot be turned by 90 degrees, so all eight lie with their long side
along x. The outline is an L cut from a box of 654.38 x 539.84 um, with the notch
for the link controller in the upper right quadrant (327.19 x 269.92 um). The
box follows the slice's size, which the floorplan script reads from the
slice's abstract.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
   * - width 654.38 um
     - 8 um media strip + 269.19 um slice + 50 um spine, twice
   * - height 539.84 um
     - six slices of 80 um and five 11.968 um channels in the left column
   * - L area 264,945 um2
     - 353,260 um2 box less the 88,315 um2 notch
   * - slice area 172,282 um2
     - 65% of the L
   * - hub region
     - 327.19 x 98 um under the notch, above slices 6 and 7 (80 + 11.968 +
       80 = 171.968 um)

Slices 0 to 5 are stacked in the left column from the top edge down, with
their media ports to the left edge. Slices 6 and 7 lie mirrored in the lower
right, slice 6 at the bottom edge, with their media ports to the right edge.
Channels between slices are 11.968 um, under the specification's maximum of
12 um, so that the slice pitch of 91.968 um is a multiple of 0.192 um, the
common pitch of the M4 and M6 tracks, and every slice pin stays on the top's
tracks. An 8 um strip
between each media side and the die edge holds the media pins and the port
buffers, since every switching port needs a buffer of the top's own. The
spine, 50 um wide, runs beside the notch's left edge down to the hub under
the notch's bottom edge. The host ingress, the decode and the upper broadcast
register sit in the spine beside the M2S pins, just above the corner. The hub
holds the merge root with the S2M FIFOs and the top's ring node. The ring
therefore runs from the hub up to slice 0, down the column, across to slice 6
and back to the hub.

.. list-table:: Top cells
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - own cells at synthesis, merge revision
     - 41,240 (36,665 logic cells, 11,662 of them flops)
     - 6,062
   * - port buffers, one per switching port
     - 9,967 (4,843 inputs, 5,124 outputs)
     -
   * - placed cells, taps aside (run top-place-1)
     - 52,891
     - 7,862

The plan estimated 17,000 logic cells for the top, and synthesis gives
36,665, of which 11,662 are flops. Most of the flops hold line data, which
are registered 18 times on their way through the top: twice in the RwD skid
buffer, three times in the decode pipeline, once in each of the three
broadcast branches and ten times in the merge FIFOs. These registers hold
9,522 flops. The netlist is flat, so the flops are counted by unit from their
register names below, and the other 25,003 logic cells are not split by unit.

.. list-table:: Top flops by unit, merge revision
   :header-rows: 1

   * - Unit
     - Flops
   * - Completion merge (four spine FIFOs of 1,073, the hub 1,114)
     - 5,406
   * - Decode
     - 1,994
   * - Broadcast and slot credits
     - 1,800
   * - Host ingress (RwD 1,153, Req 127)
     - 1,280
   * - Registers, ring node and ``ring_in_ready``
     - 1,100
   * - Unmapped answers
     - 76
   * - Reset
     - 6
   * - total
     - 11,662

The size check allows 1.5 times the 34,000 planned cells, or 51,000 logic
cells, so the merge revision leaves about 28%. The placed top's cells take
about 11% of the 71,000 um2 left outside the slices and their channels, so the
top is limited by wiring, not by area.

Only one broadcast bundle and one completion stream cross the notch corner,
about 1,170 wires (broadcast 584, completion 552, ring 35). The 50 um spine
holds 1,388 M3, 1,041 M5 and 781 M7 vertical tracks (3,210), of which M5 and
M7 (1,822) carry the long routes at 64% use.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Sites at two-track pitch
   * - notch left edge, near the corner (M2S)
     - 649
     - 2,812 on M4 over 270 um
   * - notch bottom edge (S2M)
     - 555
     - 3,132 on M5 over 300.68 um
   * - left and right edges, for each slice (media)
     - 1,090
     - 1,458 on M4 and M6 over 80 um
   * - beside the notch corner (ring, clocks, resets, scan)
     - 64
     -

The top routes on M1 to M7 and may cross the slices on M7. M8 and M9 carry
the power mesh.


Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - macro power
     - 4 x 3 mW + 2 x 1.5 mW = 15 mW
     - 8 x 15 mW = 120 mW
   * - logic power at the workload's activity
     - pending first power run
     - pending first power run
   * - static IR drop share
     - 0.75% (4.7 mV at 0.63 V)
     - 1.75% (11.0 mV at 0.63 V)

The two shares add up to the specification's 2.5% per rail, since the drop in
a slice comes on top of the drop in the top's grid above it. The slice is
powered by M1 and M2 rails and M5 and M6 straps. The top's M8 and M9 mesh is
fed at bump sites on M9 and reaches each slice's straps from above. Sign-off
adds the required macro power to the Liberty's own, so the power run reads
copies of the macros' Liberty with their internal and leakage power removed.


Clocking
--------

``core_clk`` enters beside the hub. In each slice a clock tree is built and
its insertion delay at the slice's clock pin is read, at every corner, from
the timing views of the slice. The top drives the slices through a buffered
trunk whose arrival is the same at every slice pin, and builds its own tree
so that its registers are clocked at that arrival plus the slice's insertion
delay, at the slow, typical and fast corners alike. Registers on either side
of the slice boundary then see the same clock, and the boundary's 500 ps per
side holds. ``ring_clk`` follows the same structure with its own, much
smaller trees.

The trunk is a star. The slice clock pins are taken off the clock nets before
the tree builder runs, so it builds the trees of the top's registers and clock
gates alone. A root buffer at the clock pin then drives one branch buffer per
slice, each branch runs to a buffer beside its slice's pin, with repeaters
every 60 um, and branches that arrive early are padded with the smallest
clock buffer until all eight arrive within one pad (about 20 ps). The
branches' wires are estimated from placement there, and on the extraction of
top-route-3 the eight pins came 297.7 to 395.2 ps after the edge at SS, so
the ECO stage pads the early branches again, or takes pads off the late
ones, toward the eight pins' mean on the extracted arrivals
(``flow/top/rebalance.tcl``; run top-eco-1).

A port register far from the top's others hangs on a long branch of the
register tree, which starts after the root's pads. On top-eco-3,
``u_dispatch.req_valid[0]`` and ``[1]``, beside the pins of ``u_slice0``
and ``u_slice1`` about 200 um from the clock pin, shared one leaf buffer at
the end of a chain of six buffers that the tree's wire repair had added,
and the sign-off read them 154.9 ps after the port registers' mean at SS and
their clock pins at 73.1 ps of slew at TT. The ECO stage therefore joins the
chain of such a branch to the ancestor in the tree whose output arrives
nearest the time that brings its late registers to the mean, and gives
each register more than 20 um from that leaf buffer a leaf of its own
(``flow/top/clock_branches.tcl``). On the extraction of top-route-3 it joins
two branches higher up and adds three leaf buffers; on the stage's own
estimate the worst port register then lies 49.4 ps from the mean at SS,
and ``req_valid[1]``'s clock pin sees 11.9 ps of slew (a trial with the
slice views of slice-fix-1, before the detailed route).

Last, the register branch, which is every other load of the clock pin's net,
is padded until the top's mean register arrival meets the trunk's arrival
plus the slice's insertion delay. The gap to be filled grows by a factor of
1.46 from the fast to the slow corner, because the slice's tree and the trunk
carry long wires, while the top's own tree grows by 1.7. A pad of one kind
can therefore meet the slices at one corner only: delay cells alone, as in
top-route-2, left the slices' registers 62 ps after the top's at the fast
corner. The flow measures three kinds of pad at every corner (the smallest
clock buffer, the kit's largest delay cell, and a pair of the largest clock
buffers whose wires run 100 um out and back) and takes the mix that leaves
the smallest largest gap over the three corners.

.. list-table:: ``core_clk`` at the clock tree stage (top-cts-2)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - slice insertion delay, midway between the view's min and max clock
       tree paths (views of the slice's global route, slice-route-7)
     - 431.5 ps
     - 342.7 ps
     - 291.5 ps
   * - trunk arrival at the slice pins
     - 314 to 329 ps
     - 234 to 245 ps
     - 188 to 197 ps
   * - top registers against slice registers
     - 759.5 against 753.7 ps
     - 583.9 against 582.8 ps
     - 482.2 against 484.8 ps

The register branch takes three wire pairs and two clock buffers, 391 ps at
the slow corner. After global route the top's registers came 38, 29 and 23 ps
after the slices' registers at the slow, typical and fast corners, since the
register branch and the top's tree route slower than their placement
estimate (top-cts-2).

Slice clock tree
~~~~~~~~~~~~~~~~

``core_clk`` enters the slice at the middle of its right edge. A root buffer
halfway between the pin and the middle of the slice drives the register
tree, which the tree builder makes over the free registers alone, without
insertion delay balancing, so that no branch is padded. Every clock gate
(``isu_clock_gate``) is copied once for each group of at most 32 of its
registers within 40 um, which turns the 11 gates of synthesis into 102, each
with the same enable and scan enable as its original and one leaf buffer for
its group. The gates hang in groups of up to 12 behind feeder buffers, and
each memory macro has a leaf buffer of its own. These buffers are hung on the
register tree where their registers arrive nearest the free registers' mean,
and a feeder more than 60 um from its tree net gets a repeater halfway, whose
stage is counted when the net is chosen. A free register lies six cells below
the clock pin, and a gated register six to eight, the gate counted.

The routed feeder nets are slower than their placement estimate. Hanging
the feeders and macro leaf buffers again on the extracted arrivals in the
ECO stage was tried and taken out again: taking a feeder out put its
registers about 85 ps late at FF (run slice-eco-2), and moving only the
repeater of feeder 12 to the clock entry net left 224 endpoints under the
hold margin, whose 241 hold buffers crowded the completion buffer's corner
so that the detailed route stalled (run slice-eco-3). The ECO stage moves
no clock buffer of the slice.

The tree is built at the slow corner (SS, 0.63 V, 100 C) with estimated
wires and checked at every corner by ``make clock-tree``. The figures below
are the latency of each clock pin, midway between its early and late arrival,
from run slice-cts-4 (the tree on the placement of slice-route-7), with
placement parasitics after the tree and global-route parasitics after global
routing. Neither stage is extracted, so they are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Stage
     - Registers (min, mean, max)
     - Register skew
     - Macros (min, mean, max)
   * - SS
     - tree
     - 250, 283, 349 ps
     - 99 ps
     - 252, 282, 319 ps
   * - TT
     - tree
     - 183, 209, 257 ps
     - 74 ps
     - 185, 209, 237 ps
   * - FF
     - tree
     - 146, 167, 205 ps
     - 59 ps
     - 149, 168, 192 ps
   * - SS
     - global route
     - 307, 365, 452 ps
     - 145 ps
     - 338, 360, 405 ps
   * - TT
     - global route
     - 227, 277, 363 ps
     - 136 ps
     - 258, 274, 308 ps
   * - FF
     - global route
     - 184, 229, 312 ps
     - 128 ps
     - 214, 228, 256 ps

The gated registers arrive later than the free ones (324 against 280 ps at
SS after the tree), because a gate and its leaf buffer are slower than the
branch and leaf buffers that they stand for. Between the tree and global
routing the mean grows by about 80 ps at SS, 70 ps at TT and 60 ps at FF,
most of it in the long wires into the feeders and around the completion
buffer corner, where the route still overflows.

Budget
~~~~~~

Sign-off holds every register on a port path to within 62.5 ps (5% of the
period) of the mean register latency of its level, at every corner. Across
the slice boundary the top's registers and the slice's registers see the
same edge when the top's register branch arrives at the trunk's arrival at
the slice pin plus the slice's mean latency:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice mean latency at its pin
     - Top register arrival
   * - SS
     - 365 ps
     - trunk arrival + 365 ps
   * - TT
     - 277 ps
     - trunk arrival + 277 ps
   * - FF
     - 229 ps
     - trunk arrival + 229 ps

These are global-route figures of slice-cts-4 and are replaced by those of
the routed and extracted slice, which the top reads from the slice's views of
each corner. The trunk must reach the eight slice pins within 20 ps of each
other, which leaves the slice's port registers 40 ps of the 62.5 ps on either
side of its mean. After global routing in slice-cts-4 the port registers lie
up to 88 ps from the mean at SS (320 over 62.5 ps), 87 ps at TT and 84 ps at
FF (199 over at each), most of them the ingress data registers on late gated
branches. On the routed slice the late group is the completion buffer's
corner, behind ``clkbuf_feed_12`` and its repeater (73.2 ps at SS on
slice-eco-3). The fix stage after the ECO stage gives those two buffers
the SLVT variant of the same layout, and the sign-off then reads 53.7 ps
at SS, 52.1 ps at TT and 53.4 ps at FF (slice-fix-1): the slice meets the
limit itself, though not yet the 40 ps share above. The top's register
branch is balanced to the slice at SS, where the limit binds hardest, and
checked against the TT and FF latencies above.

Clock gates are the kit's ICG behind ``isu_clock_gate``, with the test
enable on ``scan_en``. In mode ``shift`` both clocks run at 10 ns.


Scan
----

All flops are on scan chains, and no chain mixes clock domains. Each slice has chains 0 to 3 on ``core_clk`` and chain 4 on
``ring_clk``. At the top, chains 0 to 4 run through the same-numbered chain of
``u_slice0`` to ``u_slice7`` in order, chains 5 to 10 (``core_clk``) and 11
(``ring_clk``) hold the top's own flops, and all twelve have their own
``scan_in`` and ``scan_out`` pins. In the RTL the slice's ``scan_out`` and the
top's ``scan_out[11:5]`` are tied low, and chains are stitched after
synthesis. A chain never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - slice 0 to 3
     - ``core_clk``
     - pending first scan netlist
   * - slice 4
     - ``ring_clk``
     - pending first scan netlist
   * - top 0 to 3 (through eight slices)
     - ``core_clk``
     - pending first scan netlist
   * - top 4 (through eight slices)
     - ``ring_clk``
     - pending first scan netlist
   * - top 5 to 10
     - ``core_clk``
     - pending first scan netlist
   * - top 11
     - ``ring_clk``
     - pending first scan netlist


First synthesis
---------------

Both levels were synthesized at the slow corner and timed without wires
(First synthesis of both levels run record). ``ENTRIES`` was to be set in
its accepted range of 32 to 64 to come nearest 25,000 cells per slice. At 64,
the top of that range, the slice maps to 18,580 cells. ``ENTRIES`` cannot
grow further, so the slice outline was derived again from this count (see
Slice size and outline), and no logic was added to reach the estimate.

The top's figures are from the synthesis after the merge revision. The first
top RTL mapped to 51,024 logic cells and 15,349 flops, above the size check's
ceiling of 51,000, and failed setup by 46.6 ps before any wire. About 30,000 of
those cells were the merge tree, where every input held a 530-bit skid entry
with its bypass multiplexer. The revision gave each stage one output FIFO with
registered grants (see Units).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isu_slice``
     - ``isu_top`` (own)
   * - cells
     - 18,580
     - 41,240
   * - logic cells
     - not counted
     - 36,665
   * - cell area (um2)
     - 2,745 (9,273 with macros)
     - 6,062
   * - flops
     - 5,428
     - 11,662
   * - SLVT share
     - 15.9%
     - 10.6%
   * - worst setup slack without wires, slow corner
     - +221.7 ps
     - +292.3 ps
   * - ``ENTRIES``
     - 64
     -
   * - outline
     - derived in the section on the slice's size and outline
     -


RTL freeze
----------

The RTL is frozen at commit 90a0924, the last change to ``rtl/``,
``macros/`` and ``model/``. Coverage then stood at 100% of lines and
branches at both levels (the top with one unreachable decoder arm excluded,
with its reason), and coverage runs with the bench and mutants on every
change. From freeze on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. A later change to the architecture is
reviewed again, and its faults are added to the Lewisia-ISU design review.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - b569028
     - pick register between the age pick and the completion buffer and tag
       table read, completion latency 8 to 9 cycles
     - the routed slice's sign-off timing report (run slice-route-5): setup
       -286 ps at SS from a ready bit to the tag table's read address

The outline is the one derived in the sections on the slice's and the top's
size and outline. The sign-off limits are kept outside the project, so
these figures are given here for them.
