Lewisia-ISU design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case and is fixed in the Lewisia-ISU design
plan or the Lewisia-ISU ports and registers document, except row 18, which
stands with its reason, and row 23, which is open. Rows 19 to 22 come from a
second reading of the fixed plan, row 23 from the first global route of the
slice and row 24 from the slice's first whole sign-off run. Rows 25 to 31
come from a reading of the centred macro row (Lewisia-ISU floorplan, Slice)
before its first run, and each is fixed in that document or its scripts.
Rows 32 to 37 come from cases seen at the ports of the routed design's RTL
and from a reading of their mends, and rows 36 and 37 stand with their
reasons.

The last two columns name the run that exercises each case and its result on
the current RTL. Testbench runs are named by their plusargs, and all twelve
pass. ``make model`` runs both protocol models, which pass, and takes each
fix that they cover out again in a copy of the model, which then fails with
the expected error (see Protocol models, Fault variants). Layout runs are
named as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 24 30 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - Writes W1 and W2 reach one slice in consecutive cycles with its queue
       empty. W1 bypasses the queue and takes its data from the ingress
       register, which by then holds W2, so W1's line is written with W2's
       data.
     - serious
     - Write data of a bypassing request travel with it through the
       allocation stage.
     - ``+test=ordering``, in twelve pairs of writes sent back to back to
       idle slice 1 and read back, and in the case
       ``model_bypass_write_pair``, two writes to one line of idle slice 0
       whose read must return the second write's data. In ``make model`` the
       slice pipeline model passes, and its variant without the fix fails as
       expected.
     - passes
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
     - ``+test=ordering``, in bursts of up to eight media responses to slice 2 and
       in the cases ``model_pick_port``, ``model_pop_port`` and
       ``model_pop_stall_port``. ``make model`` passes with the slice
       pipeline model, and its three variants without the port rules fail as
       expected.
     - passes
   * - 3
     - W1 to line A is read from the queue while every media credit is busy.
       A credit frees, and R2 to line A, accepted later, finds the queue
       empty, bypasses it and reaches the media before W1, reading old data.
     - serious
     - The queue is bypassed only when the queue and its read pipeline are
       both empty.
     - ``make model``, where the slice pipeline model passes and its variant
       that bypasses past popped entries fails as expected.
       ``+test=ordering`` runs the counterexample as
       ``model_bypass_behind_pop`` and also reads a line behind its write
       while slice 0 has a media credit limit of 1, with the read data
       checked.
     - passes
   * - 4
     - Decoder 0 (4 ways over slices 0 to 3 from HPA 0) and decoder 1 (1 way
       to slice 0 from 64 GB) both map their first line to DPA 0 of channel
       0, so writes through one change reads through the other.
     - serious
     - Each decoder adds its own DPA base.
     - ``+test=interleave``. In its first setting decoders 0, 2 and 4 share
       slice 0 with DPA bases of 0, 4 GB and 512 MB, and every media address
       is checked against the reference model.
     - passes
   * - 5
     - A request that hits no decoder is answered by the top, but the merge
       tree has no input for the answer. Under backlog the answer overwrites
       a slice's completion or stalls the decode.
     - moderate
     - The top's answers enter the merge root through a four-entry FIFO of
       their own (arbitration as in row 20).
     - ``+test=errors``, where a quarter of 800 requests are unmapped while
       ``host_drs_ready`` is held low for 20 cycles in every 170. The run
       answers 347 unmapped requests in all, and every answer is checked.
     - passes
   * - 6
     - Two writes to one ring node arrive about 20 ns apart while the first
       handshake still holds its address and data. The second write is lost
       or corrupts the first.
     - moderate
     - Every access is answered with done, data, busy or error, and a node
       whose handshake is in progress answers busy.
     - ``+test=registers``. Two writes sent back to back to node 0 and to
       node 8 are answered done and busy, and a second write sent 1 to 7
       ring cycles behind a first one to nodes 0 and 1 is answered done or
       busy, and only once, with the register read back.
     - passes
   * - 7
     - A media response held across a core reset alone is taken into the
       freshly reset slice. It completes with a stale tag and returns a
       credit (``ENTRIES`` + 1), and a slot is later given out twice. A
       faulty id, or one of ``ENTRIES`` or more, fails alike.
     - serious
     - Each slot keeps a waiting bit and its write flag, and a response that
       matches no waiting slot is dropped and counted. The controllers must
       hold no transfer across a core reset.
     - ``+test=core_reset``, where the odd channels hold their responses
       across a core reset in traffic and the slices drop them (22 in the
       run), with ``DROPPED_COUNT`` checked in every slice.
       ``+test=ordering`` sends responses for a free slot, a slot not yet
       sent and a wrong write flag (``model_stale_response``), and
       ``+test=errors`` repeats ids and flips write flags at random under
       traffic. An id of ``ENTRIES`` or more cannot be sent while
       ``ENTRIES`` is 64, because the 6-bit id holds no larger value.
       In ``make model`` the message model passes, and its variant without
       the response check fails as expected.
     - passes
   * - 8
     - A write with poison is stored as good, because the media request has
       no poison bit, and a later read returns it unpoisoned. Media read
       errors have nowhere to wait until the pick.
     - serious
     - Poison is carried on the media request and in the descriptor, each
       slot has an error flop returned as DRS poison, and write errors are
       counted with the first failing DPA kept.
     - ``+test=errors``. Twenty-four writes, two thirds of them poisoned,
       are read back, and media errors on reads and writes follow under
       traffic, with every media write's data and poison bit, every read's
       poison, and every slice's write error count and first failing DPA
       checked.
     - passes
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
     - ``+test=core_reset`` starts a core reset at 20 points, one ring cycle
       apart, during writes to each node in turn. Every write is answered
       done or error and its register read back afterwards.
       ``+test=both_resets`` repeats this with both resets. Not covered yet
       are a core reset during a read, since the sweep uses writes only, and
       an access in the first cycle after the reset, since the next access
       follows four ring cycles later.
     - passes, read case not covered yet
   * - 10
     - The first ring frame after ``ring_rst_n`` rises arrives while the
       nodes are still in reset and is dropped without a handshake, so the
       master waits for ever or loses a write.
     - moderate
     - ``ring_in_ready`` is high only while every ring node is out of reset.
     - ``+test=ring_reset`` and ``+test=both_resets``. A read offered while
       ``ring_in_ready`` is low is taken in its first cycle and answered with
       the right data, and every ring reset is checked for
       ``ring_in_ready`` low from its sixth ring edge and high by the seventh
       after it.
     - passes
   * - 11
     - The nonvolatile weight is written as 0. Slices of that tier never get a
       turn, their credits never return, and the next request for them stalls
       the decode for ever. A credit limit of 0 hangs alike.
     - moderate
     - A weight or limit of 0 is taken as 1. Weights reset to 4 and 1, limits
       to ``ENTRIES``.
     - ``+test=backpressure``. ``WEIGHT`` and every credit limit are written
       to 0 during traffic, and 400 requests then complete with both held at
       0, each media request checked against a limit of 1. The reset values
       are read in ``+test=registers``.
     - passes
   * - 12
     - A registered host ready with a single ingress register either
       overwrites a request when the decode stalls or takes one request every
       two cycles (25.6 GB/s).
     - moderate
     - A two-entry skid buffer on each host channel.
     - ``+test=workload`` takes one request a cycle, 51.20 GB/s each way.
       ``+test=ordering`` stalls the decode with ``ENTRIES`` + 1 reads to
       slice 0 while a read to slice 1 waits behind them
       (``model_slot_credits``), and every request completes.
     - passes
   * - 13
     - The slice's 80 um short sides need about 1,100 and 1,200 pins. M6 alone
       has 1,250 tracks there, fewer than 1,070 after the straps.
     - serious
     - Pins on M4 and M6 at a two-track pitch (1,458 sites), with the M6
       straps kept out of the pin bands.
     - The floorplan check on the placed slice, recorded in Slice placement
       (run slice-place-1), which holds every pin to its edge, to M4 or M6
       and to a two-track pitch, and keeps M6 straps out of the pin bands.
       The routed slice (run slice-route-5) left no global-route overflow
       within 8 um of the media side and 28 tracks within 8 um of the top
       side, and its detailed route joined every pin. Its remaining
       violations lie at a macro corner in the middle (row 23).
     - passes on the routed slice
   * - 14
     - Every switching top port needs a buffer of the top's own, but the
       slices' media sides lie on the die edge, leaving no room for the media
       pins and their buffers.
     - serious
     - An 8 um strip between each media side and the die edge, and the box
       grows to about 588 x 540 um.
     - Top placement (run top-place-1) on a box of 601.35 x 540 um, with 4,843
       input and 5,124 output port buffers and the media ports' buffers in
       the strips. In run top-route-2 the media6 port buffers and their hold
       buffers filled the strip at the bottom right corner, where cells added
       by repair after global route found no site within 60 um, so that
       stage runs without repair. Its sign-off found 1,449 pins over the
       slew limit at SS, nearly all on placement buffers and logic of the
       top's broadcast and merge, and 3 on output port buffers. In run
       top-cts-2 the top's tree meets the slices at every corner, so the
       hold buffers in a strip fall from about 1,015 to at most 466 and the
       fullest 4 um band of a strip from 99% to 79% of its rows, and repair
       after global route legalizes with 113 pins left over the slew limit.
     - open: fixed at global route on a copy of top-route-2 (top-cts-2);
       detailed route and sign-off not run on it
   * - 15
     - At the notch corner a 34 um spine must carry about 1,850 vertical wires
       (broadcast, upper completions, M2S signals, ring) on about 1,240
       long-route tracks.
     - moderate
     - The spine is widened to 50 um, and the host ingress, the decode and
       the upper broadcast register sit beside the M2S pins above the corner,
       so about 1,170 wires cross it.
     - The top's global routes (runs top-route-1 and top-route-2) ended
       without overflow anywhere, the corner included, after ten rip-up
       rounds.
     - passes at global route
   * - 16
     - Sign-off adds the required macro power to each macro's Liberty power.
       The macro's own clock energy is about 2.2 mW, so the grid would see
       about twice the required power.
     - moderate
     - The power run reads copies of the macros' Liberty with internal and
       leakage power removed, so 3.0 and 1.5 mW are the whole macro power.
     - The slice's sign-off power and IR runs on the routed slice (run
       slice-route-7) read the copies and the required macro power: 21.8 mW
       in all, and a drop of 0.62% against the slice's 0.75% share.
     - passes on the slice
   * - 17
     - The throughput goals stood at 51.0 GB/s, below the required 51.2.
     - moderate
     - The goals are 51.2 GB/s, measured over a whole number of steady-state
       cycles.
     - ``+test=workload``, which measures 4,096 read and 4,096 write
       completions in windows of 4,096 cycles, 51.20 GB/s each way.
     - passes
   * - 18
     - The size check's cell ceilings are twice the estimates (50,000 and
       34,000), so it passes a slice three times the plan.
     - moderate
     - None. The ceiling is a bound for the size check only, set at twice the
       estimate because synthesis settings alone move the count by half. The
       floorplan is derived from the estimates and again from the first
       synthesis, where ``ENTRIES`` is set to come nearest 25,000 cells per
       slice.
     - First synthesis of both levels (run synth-1a). With ``ENTRIES`` at
       64, the top of its range, the slice maps to 18,580 cells, and its
       outline was derived again from that count (Lewisia-ISU design plan,
       First synthesis).
     - done
   * - 19
     - The master keeps one access outstanding per node. A node's two-word
       response then meets words of another access that the node must pass
       on in the same cycles, and one of them is lost or corrupted.
     - serious
     - One access is outstanding on the whole ring. The master sends the next
       frame only after the complete response to the previous one.
     - ``+test=registers`` reads and writes registers of every node in turn
       with one access outstanding and checks every answer. Frames to missing
       nodes come back unanswered, and a frame that leaves the ring with no
       access outstanding fails the run.
     - passes
   * - 20
     - The unmapped answers have priority at the merge root. While
       ``host_drs_ready`` is low and unmapped reads keep coming, the slices
       get no turns and the FIFO overflows.
     - serious
     - The decode stalls when the FIFO has no room for the unmapped answers
       already in the pipeline, and the FIFO takes a weighted round-robin turn
       of weight 1 at the hub, without priority.
     - ``+test=errors``, with unmapped reads mixed into slice traffic while
       ``host_drs_ready`` is held low for 20 cycles at a time, and every
       answer checked. ``+test=backpressure`` keeps the FIFO and every slice
       backlogged and measures the FIFO's share of the completions: 10 of
       210 (4.76%, its weight of 1 in 21) at reset weights and 10 of 90 with
       every weight at 1 (Lewisia-ISU ports and registers, Ordering and
       shared resources).
     - passes
   * - 21
     - A read accepted on Req after a write to the same line on RwD overtakes
       it through the alternating arbitration and returns old data, against
       the plan's rule that a later read returns the written data.
     - moderate
     - The order between Req and RwD is free until the earlier one's
       completion has returned, as CXL.mem keeps no order between the two
       channels. The model accepts either result.
     - ``+test=ordering``, with 500 reads and writes on both channels to six
       lines in three slices, checked against the reference model.
     - passes
   * - 22
     - After a ring reset alone the master resumes a broken frame and waits
       for responses that were lost with the reset.
     - moderate
     - When ``ring_in_ready`` falls the master treats every outstanding
       access as failed, abandons any partial frame and starts again with a
       new frame.
     - ``+test=ring_reset`` starts a ring reset alone at 20 points, one ring
       cycle apart, during writes to each node in turn under traffic. Each
       write is answered done or abandoned, and a new frame then reads its
       register back. ``+test=both_resets`` repeats this with both resets.
     - passes
   * - 23
     - Global route of the placed slice overflows by 22,005 horizontal
       tracks in the columns of the two inner 64x256 macros. About 2,400
       nets cross such a column, where about 1,855 horizontal tracks remain
       after the flow's layer adjustments. Several hundred of them belong to
       the age matrix, which the placer spreads along the strip above the
       macros.
     - serious
     - The slice keeps its 80 um height. The macro pairs stand at their own
       ends, the column between them is open for the full height, and the
       age matrix with its logic is held there during global placement. The
       outline is sized for the finished slice (264.87 um core), and the tag
       table stands behind the completion buffer. Overflow fell to 1,393
       tracks, at the age matrix's corner of the completion buffer and
       behind it, and the flow carries on into detailed routing with it,
       which leaves 680 violations at that corner. The macro row now stands
       near the middle of the core height with 14 um channels, and the slot
       registers join the age matrix region, which removes the overflow at
       global route, but only through detours round the completion buffer
       that cost -699 ps of setup.
     - Slice floorplan for routing at 80 um (run slice-route-3), the first
       routed slices (runs slice-route-4 and slice-route-5), the centred row
       (slice-floorplan-1, slice-route-8, slice-route-9).
     - open

   * - 24
     - The completion pick runs in one cycle from the ready bits through the
       age matrix and the slot encoder to the read address of the
       completion buffers and the tag table. On the routed slice it misses
       setup by 286 ps at SS.
     - serious
     - The oldest ready slot is loaded into a picked slot register, and the
       completion buffers and the tag table are read from it in a later
       cycle. The slot is freed at that read, not at the pick. The
       completion latency grows from 8 to 9 cycles, within its bound of 9.
     - Slice sign-off of run slice-route-5 (the miss). The bench's latency
       run measures 9 cycles. In ``make model`` the variant that frees the
       slot at the pick fails, because the completion takes the tag of a new
       request allocated to the slot. The
       layout with the register is built in run slice-route-7.
     - bench and model pass, layout open

   * - 25
     - The routing demand table counted M2 at a pitch of 0.036 um and
       missed the router's own derating. At the router's totals (GRT-0053 of
       slice-route-7) the middle column is at 92% and the completion
       buffer's low macro at 100% of their horizontal tracks, not under 85%,
       and the centred row adds no horizontal track.
     - moderate
     - Tracks are counted on the track grid less rails, straps and macros,
       and scaled to the router's totals. The document states that the
       middle column stays over the 85% goal and why.
     - Run slice-floorplan-1, the demand table of the floorplan document.
     - middle column at 91%, open
   * - 26
     - A 14 um channel has 311 M3 and about 250 M5 tracks across it,
       against 400 and 319 at 18 um. If the 596 to 693 vertical wires seen
       inside the 18 um channels stay, it runs at 107% to 125%.
     - moderate
     - The width was chosen from global routes of the placed slice, in which
       the 14 um channels left 43 tracks at the completion channel's lower
       mouth, against 40 at 18 um and 687 for the bottom row. The channels
       open at both ends, so the pins below the middle leave downwards.
     - Runs slice-floorplan-1 and slice-route-8.
     - see slice-route-8
   * - 27
     - The floorplan check passes a turned write buffer, queue or completion
       buffer low macro in the centred row, since each turned pin edge then
       faces 6 um of rows.
     - moderate
     - The check also holds each macro to its planned partner and gap by
       name.
     - ``make check-floorplan-slice``, and a copy with the write buffer's
       low macro turned, which fails (Lewisia-ISU floorplan, Checks).
     - pass, and the copy fails
   * - 28
     - The slice height argument used 18 um channels. With 14 um channels
       the row takes 209.7 um, and an 89 um slice still leaves a 21 um middle
       column.
     - moderate
     - The argument is restated from the age matrix's area, 1,450 um2 of
       cells, which needs about 33 um of column at the region's density.
     - Floorplan document, Slice height.
     - fixed
   * - 29
     - The macro table gave y positions of 15.66 and 26.46 um and claimed that
       a 2.16 um offset puts the pins on track. place_macro snaps to 15.70
       and 26.50 um, and the snap is what puts them on track.
     - moderate
     - The table gives the snapped positions, and the script places the
       macros by rows.
     - Floorplan document, Macro row, and the floorplan log of
       slice-route-8.
     - fixed
   * - 30
     - The rows left beside the 64x256 macros were given as 13.1 and 14.9 um.
       With the snapped macros and 2 um halos they are 48 rows (12.96 um)
       below and 55 rows (14.85 um) above.
     - moderate
     - The document gives the row counts.
     - Floorplan document, Macro row.
     - fixed
   * - 31
     - The document said 600 of slice-route-7's 966 tracks lay at the upper
       corners and mouths, a sum that the run record's bins do not give.
     - moderate
     - The document quotes the record's bins as they are.
     - Floorplan document, Routing demand.
     - fixed

   * - 32
     - Slices 4 and 6 are backlogged and the others idle. The merge weighs
       each merged input by the fixed sum of the weights behind it, so slice
       4, which shares its stream with idle slices 5 and 3, takes 42 of 49
       completions where 1:1 is due.
     - serious
     - A merged input weighs the sum of the weights of the slices behind it
       that hold a completion in their output register, summed in a
       register stage.
     - ``+test=latency,merge_shares,slice_rate,write_stall +seed=9``, case
       merge_shares (ratios 1.000 for slices 4 and 6, 4.000 for slices 0
       and 4).
     - pass
   * - 33
     - One slice answered in order at a round trip of 1 or 30 cycles returns
       0.50 completions a cycle. Every read completion takes the single-port
       completion buffer twice, and a burst of responses holds every pick
       read for its whole length.
     - serious
     - The tag table is read from the media port one cycle early, and a
       response whose completion can load the output register goes to it
       straight from the ingress register, without the buffer or the pick.
     - The same run, case slice_rate (1.0 a cycle at round trips 1 and 30,
       7 cycles of slot overhead).
     - pass
   * - 34
     - One cycle of media back-pressure leaves a write in the slice's queue.
       The queue read then loses the write buffer port to every host write,
       the queue never drains, the bypass never returns, and the slice
       takes 0.50 writes a cycle for as long as writes continue.
     - serious
     - Once a queue read loses the port, the slice sets its write hold, and
       the top sends it no write until at most two remain in the queue and
       its read stage, or until the queue stops draining for want of a media
       credit or a free media request register.
     - The same run, case write_stall (1.0 a cycle after stalls of 1, 2, 7
       and 40 cycles). In ``make model`` the variant whose hold is never
       released deadlocks.
     - pass
   * - 35
     - With the row 33 fix, a slice whose first response of a run meets a
       stalled output stores it, every later response of the run is then
       stored to keep the age order, and each store holds the pick's read.
       The slice returns nothing until its run ends, and 4-way interleave
       at 4 KB with a round trip of 200 gives 47.7 GB/s.
     - serious
     - A direct completion may pass completions that wait in the buffer,
       which keep the age order among themselves. The pick's read takes the
       tag table ahead of the early read, so buffered and direct completions
       alternate while responses keep coming.
     - The same run, case slice_rate (4-way at 4 KB, 51.2 GB/s), and
       ``+test=ordering +seed=3`` for the age order of stored completions.
       In ``make model`` the variants that give the tag table to the early
       read ahead of the pick's read, or free one slot a cycle only, fail.
     - pass
   * - 36
     - The read stages of both single-port buffers hold a read word on the
       macro output while the output register is stalled, and a stored
       response or a host write may write the macro meanwhile. A memory
       whose read word does not survive a write would lose that line.
     - moderate
     - Stands. The 64x256 macro keeps its output until its next read, as
       its model states, and Lewisia-ISU integration notes name this as a
       condition on any memory that replaces it.
     - Every bench run that stalls a completion (``+test=backpressure
       +seed=10``, ``+test=random +seed=11``).
     - stands
   * - 37
     - A merged stream's weight counts only slices that hold a completion
       in their output register. A slice that is busy only now and then
       counts in some cycles and not in others, so its share is only
       approximately its weight.
     - minor
     - Stands. The requirement's rule is for slices that have completions
       waiting, and a backlogged slice holds its output register in every
       cycle.
     - Case merge_shares, random sets of backlogged slices (largest error
       0.00%).
     - stands

A decoder of 6 ways needs six slices set to its tier, while the reset value
gives four of each. This is no fault, and the ports and registers document
states it.
