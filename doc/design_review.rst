Lewisia-ISU design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case and is fixed in the Lewisia-ISU design
plan or the Lewisia-ISU ports and registers document, except row 18, which
stands with its reason. Rows 19 to 22 come from a second reading of the
fixed plan. Bench runs are named by their plusargs, and no run has been made
yet.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Writes W1 and W2 reach one slice in consecutive cycles with its queue
       empty. W1 bypasses the queue and takes its data from the ingress
       register, which by then holds W2, so W1's line is written with W2's
       data.
     - serious
     - Write data of a bypassing request travel with it through the
       allocation stage.
     - ``+test=ordering``, back-to-back writes to one idle slice (planned)
   * - 2
     - Two read responses reach one slice in consecutive cycles. The pick of
       the first slot reads the single-port completion buffer in the cycle
       that the second response writes it, so the read is lost, the slot and
       its credit never return, and after 64 such pairs the decode stalls. A
       queue read that loses the write buffer's port fails the same way.
     - serious
     - A pick or a queue read is made only in a cycle whose buffer port is
       known one cycle ahead to be free, and neither is ever dropped.
       Back-to-back responses to one slice count as contention.
     - ``+test=media`` (response bursts to one slice) and ``make model``
       (slice pipeline model), planned
   * - 3
     - W1 to line A is read from the queue while every media credit is busy.
       A credit frees, and R2 to line A, accepted later, finds the queue
       empty, bypasses it and reaches the media before W1, reading old data.
     - serious
     - The queue is bypassed only when the queue and its read pipeline are
       both empty.
     - ``make model``, slice pipeline model, with its counterexample in
       ``+test=ordering`` (planned)
   * - 4
     - Decoder 0 (4 ways over slices 0 to 3 from HPA 0) and decoder 1 (1 way
       to slice 0 from 64 GB) both map their first line to DPA 0 of channel
       0, so writes through one change reads through the other.
     - serious
     - Each decoder adds its own DPA base.
     - ``+test=decode``, two decoders sharing a slice with disjoint DPA bases
       (planned)
   * - 5
     - A request that hits no decoder is answered by the top, but the merge
       tree has no input for the answer. Under backlog the answer overwrites
       a slice's completion or stalls the decode.
     - moderate
     - The top's answers enter the merge root through a four-entry FIFO of
       their own (arbitration as in row 20).
     - ``+test=unmapped``, unmapped requests in saturated traffic (planned)
   * - 6
     - Two writes to one ring node arrive about 20 ns apart while the first
       handshake still holds its address and data. The second write is lost
       or corrupts the first.
     - moderate
     - Every access is answered with done, data, busy or error, and a node
       whose handshake is in progress answers busy.
     - ``+test=ring``, back-to-back accesses to one node (planned)
   * - 7
     - A media response held across a core reset alone is taken into the
       freshly reset slice. It completes with a stale tag and returns a
       credit (``ENTRIES`` + 1), and a slot is later given out twice. A
       faulty id, or one of ``ENTRIES`` or more, fails alike.
     - serious
     - Each slot keeps a waiting bit and its write flag, and a response that
       matches no waiting slot is dropped and counted. The controllers must
       hold no transfer across a core reset.
     - ``+test=media`` (unknown, repeated and out-of-range ids) and
       ``+test=reset`` (core reset with responses pending), planned
   * - 8
     - A write with poison is stored as good, because the media request has
       no poison bit, and a later read returns it unpoisoned. Media read
       errors have nowhere to wait until the pick.
     - serious
     - Poison is carried on the media request and in the descriptor, each
       slot has an error flop returned as DRS poison, and write errors are
       counted with the first failing DPA kept.
     - ``+test=media``, poisoned write then read, and error responses on
       reads and writes (planned)
   * - 9
     - A core reset arrives after a ring node raises its request and before
       the acknowledge. The core side then waits for the request to fall and
       the ring side waits for the acknowledge, a deadlock. A reset just after
       the acknowledge clears the read data before the ring side samples it.
     - serious
     - The ring node gives up on its synchronized copy of the core reset and
       answers error. The core-side read data register has no reset. The
       minimum core reset covers the ring-side synchronizer and one more ring
       cycle.
     - ``+test=reset``, core reset in each cycle of a handshake and an access
       in the first cycle after (planned)
   * - 10
     - The first ring frame after ``ring_rst_n`` rises arrives while the
       nodes are still in reset and is dropped without a handshake, so the
       master waits for ever or loses a write.
     - moderate
     - ``ring_in_ready`` is high only while every ring node is out of reset.
     - ``+test=reset``, a ring access in the first cycle of
       ``ring_in_ready`` and none taken before (planned)
   * - 11
     - The nonvolatile weight is written as 0. Slices of that tier never get a
       turn, their credits never return, and the next request for them stalls
       the decode for ever. A credit limit of 0 hangs alike.
     - moderate
     - A weight or limit of 0 is taken as 1. Weights reset to 4 and 1, limits
       to ``ENTRIES``.
     - ``+test=config``, zero weights and limits under traffic (planned)
   * - 12
     - A registered host ready with a single ingress register either
       overwrites a request when the decode stalls or takes one request every
       two cycles (25.6 GB/s).
     - moderate
     - A two-entry skid buffer on each host channel.
     - ``+test=stalls`` (host-side stalls checked by the model) and
       ``+test=workload``, planned
   * - 13
     - The slice's 80 um short sides need about 1,100 and 1,200 pins. M6 alone
       has 1,250 tracks there, fewer than 1,070 after the straps.
     - serious
     - Pins on M4 and M6 at a two-track pitch (1,458 sites), with the M6
       straps kept out of the pin bands.
     - slice pin placement and global route without overflow, and the
       floorplan check of pin sides and layers (planned)
   * - 14
     - Every switching top port needs a buffer of the top's own, but the
       slices' media sides lie on the die edge, leaving no room for the media
       pins and their buffers.
     - serious
     - An 8 um strip between each media side and the die edge, and the box
       grows to about 588 x 540 um.
     - top placement, and sign-off's electrical check of port buffers at the
       top (planned)
   * - 15
     - At the notch corner a 34 um spine must carry about 1,850 vertical wires
       (broadcast, upper completions, M2S signals, ring) on about 1,240
       long-route tracks.
     - moderate
     - The spine is widened to 50 um, and the host ingress, the decode and
       the upper broadcast register sit beside the M2S pins above the corner,
       so about 1,170 wires cross it.
     - top global route, congestion at the corner kept as a run record
       (planned)
   * - 16
     - Sign-off adds the required macro power to each macro's Liberty power.
       The macro's own clock energy is about 2.2 mW, so the grid would see
       about twice the required power.
     - moderate
     - The power run reads copies of the macros' Liberty with internal and
       leakage power removed, so 3.0 and 1.5 mW are the whole macro power.
     - slice sign-off power and IR runs, with the macro share in the run
       record (planned)
   * - 17
     - The throughput goals stood at 51.0 GB/s, below the required 51.2.
     - moderate
     - The goals are 51.2 GB/s, measured over a whole number of steady-state
       cycles.
     - ``+test=workload`` (planned)
   * - 18
     - The size check's cell ceilings are twice the estimates (50,000 and
       34,000), so it passes a slice three times the plan.
     - moderate
     - None. The ceiling is a bound for the size check only, set at twice the
       estimate because synthesis settings alone move the count by half. The
       floorplan is derived from the estimates and again from the first
       synthesis, where ``ENTRIES`` is set to come nearest 25,000 cells per
       slice.
     - first synthesis counts in the Lewisia-ISU design plan, First synthesis
       (planned)
   * - 19
     - The master keeps one access outstanding per node. A node's two-word
       response then meets words of another access that the node must pass
       on in the same cycles, and one of them is lost or corrupted.
     - serious
     - One access is outstanding on the whole ring. The master sends the next
       frame only after the complete response to the previous one.
     - ``+test=ring``, accesses to every node in turn with all responses
       checked (planned)
   * - 20
     - The unmapped answers have priority at the merge root. While
       ``host_drs_ready`` is low and unmapped reads keep coming, the slices
       get no turns and the FIFO overflows.
     - serious
     - The decode stalls when the FIFO has no room for the unmapped answers
       already in the pipeline, and the FIFO takes a weighted round-robin turn
       of weight 1 at the hub, without priority.
     - ``+test=unmapped``, unmapped reads mixed with slice traffic while
       ``host_drs_ready`` is held low (planned)
   * - 21
     - A read accepted on Req after a write to the same line on RwD overtakes
       it through the alternating arbitration and returns old data, against
       the plan's rule that a later read returns the written data.
     - moderate
     - The order between Req and RwD is free until the earlier one's
       completion has returned, as CXL.mem keeps no order between the two
       channels. The model accepts either result.
     - ``+test=ordering``, overlapping reads and writes to one line on both
       channels (planned)
   * - 22
     - After a ring reset alone the master resumes a broken frame and waits
       for responses that were lost with the reset.
     - moderate
     - When ``ring_in_ready`` falls the master treats every outstanding
       access as failed, abandons any partial frame and starts again with a
       new frame.
     - ``+test=reset``, ring reset alone in each word of a frame and in the
       wait for a response (planned)

A decoder of 6 ways needs six slices set to its tier, while the reset value
gives four of each. This is no fault, and the ports and registers document
states it.
