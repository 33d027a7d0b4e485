Lewisia-ISU ports and registers
===============================

Lewisia-ISU is the interleave and steering unit of a CXL memory expander. It
sits between the CXL link controller and eight media channel controllers,
takes CXL.mem requests from the host, maps each host physical address (HPA) to
a media channel and a device physical address (DPA), and returns one
completion for every request under the request's tag. The unit is built as
``isu_top``, which holds the host interface, the address decoders, the
completion merge and the global registers, and eight instances of
``isu_slice`` (``u_slice0`` to ``u_slice7``). Slice N owns media channel N.
Configuration and status registers are reached over a 16-bit register ring.

``ENTRIES`` (the number of slots in each slice) is 64 in this release. Where a
rule depends on it, the rule is written with the name.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - host ports, media ports, request and completion logic, all
       configuration and status registers
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - ring ports and the ring side of every ring node

The two clocks are asynchronous to each other. ``core_clk`` is also the
clock of the DDR5-6400 channel controllers at 1:4, so the media ports are
synchronous to it. Both clocks must run whenever either reset is asserted.

In mode ``func`` the clocks have the periods above and ``scan_en`` is 0. In
mode ``shift`` both clocks run at 10 ns, ``scan_en`` is 1 and the scan chains
shift from ``scan_in`` to ``scan_out``. State is not kept across a shift, so
both resets must be applied before the unit is used in ``func`` again.


Ports
-----

Directions are those of ``isu_top``. Every port except the two clocks,
the two resets and the scan ports belongs to one clock, shown in the
tables.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - active-low resets, may change at any time (see Resets)
   * - ``scan_en``
     - in
     - 1
     - 1 in mode ``shift``, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chain ends (see Scan chains)

.. list-table:: Host interface (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1
     - M2S Req handshake
   * - ``host_req_opcode``
     - in
     - 4
     - not used
   * - ``host_req_tag``
     - in
     - 16
     - host tag
   * - ``host_req_addr[51:6]``
     - in
     - 46
     - line address (HPA bits 51:6)
   * - ``host_rwd_valid``, ``host_rwd_ready``
     - in, out
     - 1
     - M2S RwD handshake
   * - ``host_rwd_opcode``
     - in
     - 4
     - not used
   * - ``host_rwd_tag``
     - in
     - 16
     - host tag
   * - ``host_rwd_addr[51:6]``
     - in
     - 46
     - line address (HPA bits 51:6)
   * - ``host_rwd_data``
     - in
     - 512
     - write data
   * - ``host_rwd_poison``
     - in
     - 1
     - write data poisoned
   * - ``host_ndr_valid``, ``host_ndr_ready``
     - out, in
     - 1
     - S2M NDR handshake
   * - ``host_ndr_opcode``
     - out
     - 3
     - always ``3'b000`` (Cmp)
   * - ``host_ndr_tag``
     - out
     - 16
     - tag of the completed write
   * - ``host_drs_valid``, ``host_drs_ready``
     - out, in
     - 1
     - S2M DRS handshake
   * - ``host_drs_opcode``
     - out
     - 3
     - ``3'b000`` (MemData) or ``3'b001`` (MemData-NXM)
   * - ``host_drs_tag``
     - out
     - 16
     - tag of the completed read
   * - ``host_drs_data``
     - out
     - 512
     - read data
   * - ``host_drs_poison``
     - out
     - 1
     - read data poisoned

.. list-table:: Media channel N, N = 0 to 7 (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mediaN_req_valid``, ``mediaN_req_ready``
     - out, in
     - 1
     - media request handshake
   * - ``mediaN_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``mediaN_req_id``
     - out
     - 6
     - slot number of the request
   * - ``mediaN_req_addr``
     - out
     - 46
     - DPA line address (DPA bits 51:6)
   * - ``mediaN_req_data``
     - out
     - 512
     - write data
   * - ``mediaN_req_poison``
     - out
     - 1
     - write data poisoned
   * - ``mediaN_rsp_valid``, ``mediaN_rsp_ready``
     - in, out
     - 1
     - media response handshake
   * - ``mediaN_rsp_write``
     - in
     - 1
     - write flag of the request answered
   * - ``mediaN_rsp_id``
     - in
     - 6
     - slot number of the request answered
   * - ``mediaN_rsp_error``
     - in
     - 1
     - the access failed, or read a poisoned line
   * - ``mediaN_rsp_data``
     - in
     - 512
     - read data (ignored for a write)

.. list-table:: Register ring (``ring_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring word from the ring master
   * - ``ring_in_ready``
     - out
     - 1
     - every ring node is out of reset
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring word to the ring master

The host interface has 1,204 signals, each media channel 1,090 and the ring 35.


Handshakes
----------

Every host and media channel uses valid and ready. A transfer takes place at
a rising edge of ``core_clk`` at which both are high. Once a source raises
valid, it keeps valid high and the payload unchanged until the transfer. The
unit's own outputs keep this rule, and the link and channel controllers must
keep it too. The readies driven by the unit come from flops and never depend
on the valid of the same cycle. ``mediaN_rsp_ready`` is high in every cycle in
which slice N is out of reset, so the unit never stalls a media response.

The unit takes one request per cycle from Req and RwD together, alternating
between them when both hold a request. Each host channel enters through a
two-entry buffer, so a stall of the decode loses no request.


Host requests and completions
-----------------------------

Every Req transfer is a read of one 64-byte line and every RwD transfer is a
full-line write, whatever the opcode. The opcode is not used otherwise. The
line's HPA is ``{addr, 6'b0}``. A write's poison bit travels to the media with
its data.

Every request gets exactly one completion, with the request's tag.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
     - Channel
     - Opcode
     - Poison
     - Data
   * - read
     - media response without error
     - DRS
     - ``3'b000`` MemData
     - 0
     - media data
   * - read
     - media response with error
     - DRS
     - ``3'b000`` MemData
     - 1
     - media data
   * - write
     - media response, with or without error
     - NDR
     - ``3'b000`` Cmp
     - none
     - none
   * - read
     - unmapped
     - DRS
     - ``3'b001`` MemData-NXM
     - 1
     - 0
   * - write
     - unmapped
     - NDR
     - ``3'b000`` Cmp
     - none
     - none

Completions return in any order. The host may reuse a tag only after the
completion for it has been returned. The unit does not check tags, so two
requests with one tag both complete, in any order. A completion that waits for
one S2M channel may hold back completions for the other.


Address decode
--------------

The top holds eight decoders (d = 0 to 7). Each has an enable, a base and a
size in 256 MB units, a number of ways W (1, 2, 4, 8, 3 or 6), a granularity
of 2^G bytes with G = 8 + g (256 B to 16 KB), a tier, a DPA base in 256 MB
units and a list of eight target slices. Decoder d hits a request when it is
enabled, its ways code is 0 to 5, its size is not zero and

.. code-block:: text

   base <= HPA[51:28] < base + size        (25-bit sum, no wrap)

The lowest-numbered decoder that hits wins. It maps the request as follows,
with every quantity unsigned and the DPA truncated to 52 bits:

.. code-block:: text

   offset   = HPA - base * 2^28
   x        = offset >> G
   position = x mod W
   q        = x div W
   DPA      = dpa_base * 2^28 + q * 2^G + (offset mod 2^G)
   slice    = target[position]
   mediaN_req_addr = DPA[51:6]     for N = slice

The request is mapped when a decoder hits and the TIER register of its target
slice equals the decoder's tier. It then goes to that slice, whose media
channel receives it at the DPA line address. The decode takes the same number
of cycles for every number of ways.

A decoder of W ways uses target positions 0 to W-1 and needs W slices of its
tier. At reset slices 0 to 3 are DRAM tier and slices 4 to 7 nonvolatile, so a
6-way decoder needs the TIER of two more slices written. The unit does not
check the target list or the overlap of DPA ranges. A slice named at two
positions of one decoder receives two HPA lines at one DPA, and two decoders
that share a slice reach the same media lines unless their DPA bases keep them
apart.

Example, 3 ways. Decoder 0 is written with ``DEC_CTRL`` = ``0x0029``
(enable, ways code 4, g = 2, DRAM tier), base ``0x010`` (4 GB), size ``0x030``
(12 GB), DPA base ``0x002`` (512 MB) and ``DEC_TARGET_LO`` = ``0x0210``
(positions 0, 1, 2 on slices 0, 1, 2). A read with ``host_req_addr`` =
``0x4000169`` has HPA ``0x1_0000_5A40``. Then offset = ``0x5A40``, G = 10,
x = 22, position = 1, q = 7, and DPA = ``0x2000_0000`` + 7 * 1024 + ``0x240`` =
``0x2000_1E40``. The read leaves on ``media1_req`` with address ``0x800079``.

Example, 6 ways. Slices 4 and 5 are first set to DRAM tier (``TIER`` = 0).
Decoder 1 is written with ``DEC_CTRL`` = ``0x000B`` (enable, ways code 5,
g = 0, DRAM tier), base ``0x100`` (64 GB), size ``0x060`` (24 GB), DPA base
``0x020`` (8 GB), ``DEC_TARGET_LO`` = ``0x3210`` and ``DEC_TARGET_HI`` =
``0x0054`` (positions 0 to 5 on slices 0 to 5). A write to HPA
``0x10_2345_6780`` has offset ``0x2345_6780``, G = 8, x = 2,311,527,
position = 3 and q = 385,254 (``0x5E0E6``). Then DPA = ``0x2_0000_0000`` +
``0x5E0_E600`` + ``0x80`` = ``0x2_05E0_E680``, and the write leaves on
``media3_req`` with address ``0x817_839A``. Without the two TIER writes, a
request at position 4 or 5 (HPA ``0x10_0000_0400``, for example) would be
unmapped, because slices 4 and 5 are nonvolatile at reset.

A request is unmapped when no decoder hits or when its target slice's tier
differs from the decoder's. It makes no media access and is answered by the
top as in the completion table, the data of an unmapped write being
discarded. ``UNMAPPED_COUNT`` counts it, and its HPA is kept in
``UNMAPPED_ADDR0`` to ``UNMAPPED_ADDR2`` when their valid bit is clear, which
then sets the valid bit.


Media channels
--------------

A slice sends its requests on its media channel with the request's slot
number as ``id`` (0 to ``ENTRIES``-1). A write carries its data and poison.
For a read, data and poison are not specified. The channel controller must
answer every request exactly once, with the request's ``id`` and write flag,
in any order. A read response carries the line's data. The controller sets
``error`` when the access fails or when a read finds a line that was written
with poison.

Each slice keeps at most limit(tier) media requests outstanding, counted
from the cycle in which a request leaves the slice's queue (read from it or
passed by it) to its response transfer. The limit is ``CREDIT_DRAM`` while
the slice's ``TIER`` is 0 and ``CREDIT_NV`` while it is 1, with 0 taken as 1
and values above ``ENTRIES`` taken as ``ENTRIES``. A limit lowered below that
count stops the queue until fewer remain, while up to three requests that had
already left it (in the descriptor stage, the line stage and the media
request register) are still sent.

A media response is dropped when its ``id`` is ``ENTRIES`` or more, when its
slot is not waiting for a media response (never sent, already answered or
free), or when its write flag differs from the slot's. A dropped response
increments ``DROPPED_COUNT`` and makes no completion, returns no credit and
leaves the slot as it was, so a slot whose response came with the wrong write
flag still waits for its own. A response that repeats an ``id`` after the slot
has been given to a new request and sent again cannot be told apart and
completes the new request, so the channel controller must never repeat a
response.

A write response with ``error`` set still completes as Cmp. It increments
``WRITE_ERROR_COUNT``, and its DPA line address is kept in
``WRITE_ERROR_DPA0`` to ``WRITE_ERROR_DPA2`` when their valid bit is clear,
which then sets the valid bit. The count and the capture are made when the
write's completion enters the slice's output register, after its media
response and before its NDR transfer.


Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Any two requests to one slice
     - They leave on the slice's media channel in the order in which the top
       took them from the two host channels.
   * - Same line, same host channel
     - Both go to one slice and reach the media in acceptance order, which
       the media keeps for one address. Of two writes on RwD, the later one's
       data remain.
   * - Same line, Req and RwD
     - The order is free until the completion of the earlier one has been
       returned to the host, because CXL.mem keeps no order between the two
       channels. A read that overlaps a write to its line returns either the
       old or the new data, and the model accepts either. A read accepted
       after the write's NDR transfer returns the new data.
   * - One tag, two requests outstanding
     - Not allowed of the host. Both complete, in any order, with the same
       tag.
   * - Slot credits
     - The top holds ``ENTRIES`` credits for each slice, spends one per
       request sent and regains one per completion taken from the slice. The
       whole decode waits while the request at its end targets a slice
       without a credit, or is a write to a slice whose write hold is set, so
       requests for other slices wait behind it.
   * - Media credits
     - A slice's requests wait in its queue, in order, while it has
       limit(tier) media requests outstanding, counted as Media channels
       gives.
   * - Write buffer port
     - A host write into the write buffer wins the port, and a queue read
       waits. The slice then sets its write hold, and the top sends it no
       write until at most two writes remain in the queue and the stage that
       reads it, so the queue drains and the bypass returns. The hold is also
       released in any cycle in which the slice has no free media credit or
       its media request register is stalled, since the queue cannot drain
       then.
   * - Completion buffer port
     - A media response goes to the slice output register directly, without
       the completion buffer, when the stage that reads the buffer is empty,
       the output register is free or leaving, and the slot's tag entry was
       read at the response's transfer edge. Any other read response is
       written to the buffer, wins the port, and the read of the picked slot
       waits. The read of the picked slot takes the tag table before the
       early read of a response, so the response that is transferred in that
       cycle is written to the buffer. A slice flags each completion one edge
       before its output register loads, so the merge can grant it in time.
   * - Completions ready in one slice
     - Completions that wait in the completion buffer leave oldest ready slot
       (earliest allocated) first, one per cycle. A direct completion may pass
       them. The picked slot is read in every cycle in which the read stage
       can load and no response is written to the buffer.
   * - Merge of the slices
     - Weighted round-robin, described below.
   * - Unmapped answers
     - They wait in a four-entry FIFO in the top and leave in decode order.
       The decode stalls when the FIFO has no room for the unmapped answers
       already in the decode pipeline, so no answer is lost while
       ``host_drs_ready`` or ``host_ndr_ready`` is low. At the merge root the
       FIFO is one more input of weight 1, so it never starves a slice and a
       slice never starves it.
   * - Register writes and traffic
     - A register write takes effect in one core cycle. A request that is in
       the decode or the merge at that time may be handled with the old value,
       the new value or both, so decoders and ``TIER`` are changed only while
       no request is in the decode or the merge. A credit limit may be written
       at any time.
   * - Count or capture and a clearing write in one cycle
     - The write wins. The event is neither counted nor captured.
   * - Ring accesses
     - One access is outstanding on the whole ring and accesses are carried
       out in the order sent (see Register ring).

The completion merge follows the floorplan. One two-input stage merges slices
0 and 1, and a second merges that stream with slice 2. Likewise one stage
merges slices 5 and 4, and a second merges that stream with slice 3. The root
merges the two streams, slices 6 and 7 and the unmapped FIFO. Every stage is a
weighted round-robin. A slice's weight is the ``WEIGHT`` field of its tier (0
taken as 1), the FIFO's weight is 1, and a merged stream's weight is the sum of
the weights of the slices behind it that have a completion in their output
register, taken as 1 when none has. The sums are taken in every cycle. An input with a completion waiting takes up to its
weight in completions in a row before the turn passes to the next input in a
fixed order (the order of the inputs and the first turn after a reset are
free), and an input with none gives up its turn at once. Among the slices
that stay backlogged, each therefore receives its weight over the sum of
their weights, whichever other slices are idle, and two slices of one tier
receive equal shares. A slice that is busy only now and then changes the
sums while it is, so the shares of the others hold over the rounds in which
it is idle. At reset values
(DRAM 4, nonvolatile 1) with all slices backlogged and the FIFO empty, each
DRAM slice receives 4/20 of the completions and each nonvolatile slice 1/20.
With the FIFO backlogged as well, the sum is 21 and the FIFO receives 1/21 of
the completions.

The testbench's backpressure run (``+test=backpressure``) measures these
shares on the RTL with every slice backlogged, over ten rounds of the weights after the
first round has passed. At reset values with unmapped reads keeping the FIFO
full, the FIFO took 10 of 210 completions (4.76%), each DRAM slice 40 and each
nonvolatile slice 10. With every weight at 1 the FIFO took 10 of 90 (11.1%).


Latency and throughput
----------------------

Without contention the unit meets two bounds, in ``core_clk`` cycles:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
   * - host request transfer edge
     - first cycle with ``mediaN_req_valid`` high for that request
     - 9
   * - media response transfer edge
     - first cycle with ``host_drs_valid`` or ``host_ndr_valid`` high for
       that completion
     - 9

Cycles are counted as ``core_clk`` edges after the transfer edge, up to and
including the first edge at which the output is sampled with its valid high.
A transfer is uncontended when the unit holds no other request or
completion, the host and media readies are high and the credits are free. The
bounds hold for every decoder setting and every slice. The testbench asserts
them on every uncontended transfer.

The unit accepts one request and returns one completion per cycle, sustained,
which is 51.2 GB/s each way. A slice sustains ``ENTRIES`` over its slot round
trip in requests per cycle, where the slot round trip is the media round trip
(request transfer to response transfer) plus at most 8 cycles in the unit, up
to one request a cycle, for reads and writes alike (the bench's slice_rate run
measures 7). The full rate therefore needs the requests spread so that no slice
receives more than that share. The throughput run reads and then writes
sequential lines, 4-way interleaved at 256 B over slices 0 to 3 (DRAM tier),
with a media round trip of 200 cycles, and measures each over a whole number
of at least 4,096 steady-state cycles. It prints ``FIGURE read_gbps`` and
``FIGURE write_gbps``, and each must be at least 51.2.


Register ring
-------------

The ring carries one 16-bit word per ``ring_clk`` cycle. It enters at
``ring_in``, passes the top's node and then the nodes of ``u_slice0`` to
``u_slice7`` in order, and leaves at ``ring_out``. A word on ``ring_in`` is
taken in each cycle in which ``ring_in_valid`` and ``ring_in_ready`` are both
high. ``ring_out`` has no ready, so the ring master must take a word in every
cycle. Every node passes each word on one ``ring_clk`` cycle later, so a word
that no node takes leaves ``ring_out`` at least nine cycles after it entered.

A frame is two words in consecutive cycles, a header and then a data word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - request header
     - [15] = 0, [14] write, [13:10] hops, [9:0] register address
     - sent by the master
   * - request data
     - [15:0]
     - write data, 0 for a read
   * - response header
     - [15] = 1, [14:13] status, [12:10] = 0, [9:0] register address
     - sent by the addressed node
   * - response data
     - [15:0]
     - read data for status 01, otherwise 0

.. list-table::
   :header-rows: 1

   * - Hops
     - Node
   * - 0
     - top (decoders and global registers)
   * - 1 to 8
     - ``u_slice0`` to ``u_slice7``

A node takes a request whose hops field is 0 and puts two idle cycles in its
place. It passes any other request on with hops decreased by one, and passes
responses on unchanged. A request with hops above 8 is taken by no node and
leaves ``ring_out`` with hops decreased by 9, which tells the master that
there is no such node. A header followed by an idle cycle is a broken frame.
The node that it addresses discards it, and it makes no access and no
response.

The node carries out the access in the ``core_clk`` domain through a
four-phase request and acknowledge handshake with two-flop synchronizers both
ways, holding address and data stable while the request is up. It then sends
its response, both words back to back, after a cycle in which its input was
idle.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 00 done
     - the write has been carried out
   * - 01 read data
     - the data word holds the register's value
   * - 10 busy
     - the request reached the node while its handshake for an earlier access
       was still in progress, and nothing was done
   * - 11 error
     - the address is not a register of that node, or the node saw its core
       domain in reset (see Resets), and nothing was done

The ring master must keep these rules:

- One access is outstanding on the whole ring. The next header is sent only
  after both words of the previous response, or the returned request of a
  missing node, have left ``ring_out``.
- The two words of a frame are sent in consecutive cycles.
- After busy the access may be sent again. After error it has failed.
- When ``ring_in_ready`` falls, every outstanding access has failed (a write
  may or may not have taken effect) and any partly sent frame is abandoned.
  The master starts again with the first word of a new frame once
  ``ring_in_ready`` is high.

With more than one access outstanding, a response can meet words that a node
must pass on, and the outcome is not specified.


Registers
---------

Access types are RW (read and write), RO (read only, a write is ignored and
answered done), RC (read only, any write clears the register) and VC (read
only, a write clears the valid bit in the third register of its group). Bits
not listed read as 0 and ignore writes. Any address not listed for a node is
answered with error. Registers change only by ring writes and by core reset.

Top node (hops 0). Decoder d (0 to 7) has its registers at address 16d + k,
and k = 9 to 15 is not mapped.

.. list-table::
   :header-rows: 1

   * - k
     - Name
     - Bits
     - Reset
     - Access
   * - 0
     - ``DEC_CTRL``
     - [0] enable, [3:1] ways code (0: 1, 1: 2, 2: 4, 3: 8, 4: 3, 5: 6, 6 and
       7: never hits), [6:4] g (7 acts as 6), [8] tier (0 DRAM, 1 nonvolatile)
     - 0
     - RW
   * - 1
     - ``DEC_BASE_LO``
     - [15:0] base, HPA bits 43:28
     - 0
     - RW
   * - 2
     - ``DEC_BASE_HI``
     - [7:0] base, HPA bits 51:44
     - 0
     - RW
   * - 3
     - ``DEC_SIZE_LO``
     - [15:0] size in 256 MB units, bits 15:0
     - 0
     - RW
   * - 4
     - ``DEC_SIZE_HI``
     - [7:0] size bits 23:16
     - 0
     - RW
   * - 5
     - ``DEC_DPA_LO``
     - [15:0] DPA base, DPA bits 43:28
     - 0
     - RW
   * - 6
     - ``DEC_DPA_HI``
     - [7:0] DPA base, DPA bits 51:44
     - 0
     - RW
   * - 7
     - ``DEC_TARGET_LO``
     - target slices of positions 0 to 3 in [2:0], [6:4], [10:8], [14:12]
     - 0
     - RW
   * - 8
     - ``DEC_TARGET_HI``
     - target slices of positions 4 to 7, same layout
     - 0
     - RW

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - ``0x080``
     - ``WEIGHT``
     - [3:0] DRAM weight, [7:4] nonvolatile weight, 0 taken as 1
     - ``0x0014``
     - RW
   * - ``0x081``
     - ``UNMAPPED_COUNT``
     - [15:0] requests answered by the top, saturating at ``0xFFFF``
     - 0
     - RC
   * - ``0x082``
     - ``UNMAPPED_ADDR0``
     - [15:0] first unmapped HPA bits 21:6
     - 0
     - VC
   * - ``0x083``
     - ``UNMAPPED_ADDR1``
     - [15:0] HPA bits 37:22
     - 0
     - RO
   * - ``0x084``
     - ``UNMAPPED_ADDR2``
     - [13:0] HPA bits 51:38, [15] valid
     - 0
     - RO

Slice nodes (hops 1 to 8, ``u_slice0`` to ``u_slice7``):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - ``0x000``
     - ``TIER``
     - [0] tier (0 DRAM, 1 nonvolatile)
     - 0 for slices 0 to 3, 1 for slices 4 to 7
     - RW
   * - ``0x001``
     - ``CREDIT_DRAM``
     - [6:0] media credit limit while ``TIER`` is 0
     - ``ENTRIES``
     - RW
   * - ``0x002``
     - ``CREDIT_NV``
     - [6:0] media credit limit while ``TIER`` is 1
     - ``ENTRIES``
     - RW
   * - ``0x003``
     - ``DROPPED_COUNT``
     - [15:0] dropped media responses, saturating
     - 0
     - RC
   * - ``0x004``
     - ``WRITE_ERROR_COUNT``
     - [15:0] write responses with error, saturating
     - 0
     - RC
   * - ``0x005``
     - ``WRITE_ERROR_DPA0``
     - [15:0] first failing write, DPA line address bits 15:0
     - 0
     - VC
   * - ``0x006``
     - ``WRITE_ERROR_DPA1``
     - [15:0] DPA line address bits 31:16
     - 0
     - RO
   * - ``0x007``
     - ``WRITE_ERROR_DPA2``
     - [13:0] DPA line address bits 45:32, [15] valid
     - 0
     - RO

A credit limit reads back as written. The value taken into use is the one
described under Media channels.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time. Each is synchronized in its own domain by two flops and
then passes one distribution register in the top and one more register inside
each slice. The logic of the top leaves reset 3 cycles of its clock after the
pin rises, and the logic of a slice 4 cycles after.

A core reset clears every request and completion in flight, the credits, the
queues, the slots and the merge, and returns every register to its reset
value. While a ring node sees its core domain in reset through its own
synchronized copy, it answers error to any access in progress and to any new
access addressed to it, and passes all other words on. An access whose
acknowledge has already reached the node when the reset arrives is answered
normally.

A ring reset alone makes the ring nodes drop every word and any pending
access, and ``ring_in_ready`` falls. Core registers and traffic are not
affected. An access whose handshake had reached the core side may still be
carried out there.

When both are asserted, both sets of effects apply. The two may be released
in either order.

No port accepts a transfer while the logic behind it is in reset.
``host_req_ready`` and ``host_rwd_ready`` are low while the top's core logic is
in reset, ``mediaN_rsp_ready`` while slice N's is, and ``ring_in_ready`` while
any ring node is. ``host_ndr_valid``, ``host_drs_valid`` and
``mediaN_req_valid`` are low in the same cycles, and ``ring_out_valid`` while
the ring nodes are in reset. After each side of a ring handshake leaves reset,
it waits until the other side's signal is low before it starts or accepts a
transfer, so that a reset of one side can neither repeat nor lose an access
silently.

.. list-table::
   :header-rows: 1

   * - Event, counted from the pin
     - Limit
   * - host and media readies low after ``core_rst_n`` falls
     - by the 6th ``core_clk`` edge
   * - host readies and media response readies high after ``core_rst_n``
       rises (with no back-pressure)
     - by the 6th ``core_clk`` edge
   * - ring access served normally after ``core_rst_n`` rises
     - header enters ``ring_in`` 4 or more ``ring_clk`` cycles after the rise
       (an earlier one may be answered error)
   * - ``ring_in_ready`` low after ``ring_rst_n`` falls
     - by the 6th ``ring_clk`` edge
   * - ``ring_in_ready`` high after ``ring_rst_n`` rises
     - by the 7th ``ring_clk`` edge

A transfer that the link or channel controllers offer after ``core_rst_n``
falls may be accepted and then lost to the reset. The controllers must
therefore hold no transfer across a core reset.

Each reset has a minimum length, long enough for every synchronizer,
distribution register and handshake that it must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Made up of
   * - ``core_rst_n``
     - 8 ``core_clk`` + 4 ``ring_clk`` cycles (50 ns)
     - 3 core cycles for the synchronizer and the capture of an asynchronous
       edge, 2 for the top's and the slice's distribution registers, 4 ring
       cycles for the ring node's synchronizer of the core reset with its
       capture and the cycle in which the node drops its request and answers
       error, and 3 core cycles in which the core side's synchronizer sees
       that request fall, so the core side of every handshake is idle when the
       core leaves reset
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles (60 ns)
     - 3 ring cycles for the synchronizer and the capture, 2 for the
       distribution registers, and 1 in which the core side sees the request
       fall through its synchronizer (3 core cycles) and drops its
       acknowledge, so the core side is idle when the ring leaves reset

The same lengths apply when both resets are asserted together, and both clocks
must run throughout.


Scan chains
-----------

There are twelve chains, and none mixes clock domains. Chains 0 to 3
(``core_clk``) and chain 4 (``ring_clk``) each run through the same-numbered
chain of ``u_slice0``, ``u_slice1`` and so on to ``u_slice7``, entering at
``scan_in[c]`` and leaving at ``scan_out[c]``. Chains 5 to 10 (``core_clk``)
and chain 11 (``ring_clk``) hold the top's own flops. Clock gates are
transparent while ``scan_en`` is 1.
