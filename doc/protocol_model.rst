Protocol models
===============

The request and completion protocol of Lewisia-ISU is checked with two Murphi models in
``protocol/``, run by ``make model`` with rumur outside CI. ``messages.m`` holds the messages
between the host, the top, the slices and the media. ``slice_pipeline.m`` holds one slice cycle by
cycle, with every table and stage that reads slot state and writes it later, and the top's side of
the slice's write hold. Both follow the Lewisia-ISU architecture (Request path, Completion path,
Ordering) with the fixes of the design review. Where the architecture leaves a choice open, the
slice model takes the structure of the slice RTL in ``rtl/slice``.

Properties
----------

Both models check the same four kinds of property.

=========== ================================================================================
Property    Check
=========== ================================================================================
Ownership   Every slot has exactly one holder (free list, a stage, the queue, the media, the
            ready set). The top's slot credits plus the requests in flight equal ``ENTRIES``.
            The media credits in use equal the requests past the queue.
Data        Every write reaches the media with its own data. Every read completion carries the
            data of the last write to the line accepted before it, and every completion the
            tag of its request. The slice model compares the tag table's output with the entry
            of the slot being completed whenever the completion register is loaded.
Order       A read reaches the media only after every earlier write to its line and before
            every later one. When the unit is idle the media holds the reference contents.
Deadlock    From every state, with the host stopped and both readies held high, the unit
            drains. In the slice model the write hold must also clear, in the slice and in
            the top. A state from which the unit cannot drain is reported as a deadlock.
=========== ================================================================================

A message that its receiver does not expect is an error: a request that finds no free slot, a
media request beyond the credit limit or for a slot already at the media, a completion for a tag
not in flight or of the wrong kind, an awaited media response that is dropped, and a media credit
returned with none in use.

Deadlock is checked by a drain mode rather than by a liveness property, because on a two-slot
version of the slice model rumur's liveness proof was not finished after five minutes, where the
same states take under two minutes to explore. In drain mode the host sends nothing and the media
sends no made-up response. Every state can enter it, and it is left again only when no request is
in flight and, in the slice model, the hold registers of the slice and the top are clear.

Message model
-------------

The message model takes each step as one atomic event: a host request, its decode and broadcast,
a media request leaving the queue, a media response, the completion of a ready slot, and a
completion merged to the host. The media applies a request to its memory when it accepts it, so
the media keeps the order of one address, and it answers the requests that it holds in any order.
The merge takes completions from the slices and from the unmapped-answer FIFO in any order.

================= ==============================================================================
Size              Value
================= ==============================================================================
Slices            2 (line 0 to slice 0, line 1 to slice 1, line 2 hits no decoder)
``ENTRIES``       2 per slice
Media credits     limit 1 in slice 0 and 2 in slice 1
Host tags         3 (a scalarset, so symmetric states are stored once)
Data values       3 (0 at reset, writes carry 1 or 2)
Unmapped FIFO     1 entry
Made-up response  1 per run, with any id (one of them out of range) and either kind
================= ==============================================================================

Three tags against two slots make the third request to one slice wait for a slot credit and
block the decode for the other slice behind it. A limit of 1 makes the second request to slice 0
wait for a media credit.

A slice of the message model returns its ready slots in any order. A direct completion may pass
older slots that wait in the completion buffer, and it is the same two events as a response that
is stored and then completed at once, so any order covers both the direct and the buffered path.
No checked property of either model depends on the order in which one slice returns its
completions.

The write hold is not in the message model, and it needs no change to it. A hold only delays the
top's sending of a write, and the model already lets a broadcast wait for any time. The hold is
released by the slice's own queue and media credits and does not wait for the decode, so it cannot
close a cycle of waits between slices. Its release is checked in the slice model.

The model leaves out the timing of the decode and broadcast pipelines, the alternation between
Req and RwD (the host issues one request at a time, so the order of issue is the order of
acceptance), the weighted round-robin (any order is allowed, so fairness is not checked), poison
and media errors, register writes during traffic, and resets.

Slice pipeline model
--------------------

One rule is one ``core_clk`` cycle. Its parameters are the inputs of that cycle: the broadcast
request (none, a read, or a write with its data), ``media_req_ready``, the media response on the
port (none, the response of any request that the media holds, or a made-up one) and
``cpl_ready``. The top sends a request only while it holds a slot credit, and a write only if
the top's hold register was clear in the cycle before, when the broadcast register was loaded.
The media accepts any request and answers in any order at least one cycle later.

================================== ==============================================================
Table or stage                     Modelled as
================================== ==============================================================
Top hold register                  ``write_hold`` registered in the top
Broadcast hold                     the top hold register as it was when the broadcast register
                                   was loaded
Slice ingress register             request, tag, write data
Free list                          a free bit per slot, lowest free slot first
Allocation register                slot, descriptor, tag and write data
Request queue                      FIFO of descriptors (slot, write, line)
Descriptor stage                   popped descriptor at the queue macro's output
Line stage                         descriptor and write buffer read data
Write buffer                       one line per slot, a single port
Media request register             one entry, held while ``media_req_ready`` is low
Media credits                      count in use against the limit register
Write backlog                      count of the writes in the queue and the descriptor stage
Write hold register                ``write_hold``
Slot flags                         write, waiting (outstanding) and ready bit per slot
Age matrix                         one order bit per pair of slots, set at allocation
Picked slot register               slot and write flag of the oldest ready slot
Tag table                          tag and write flag per slot
Tag table output                   tag and write flag of the last entry read on the one read
                                   port, kept until the next read
Media response register            write, id and data, checked against the slot flags
Early read flag                    set in the cycle after an early tag read
Completion buffer                  one line per slot, a single port
Read stage                         completion buffer read data, and a copy of the entry read
                                   for the tag check
Completion register                held while ``cpl_ready`` is low
Slot release                       two ports, one for the read of the picked slot and one for
                                   the direct completion
================================== ==============================================================

The model has the stalls and bypasses of the plan and of the slice RTL below, and no others.
There are two bypasses. The queue bypass skips the request queue, and the direct completion skips
the completion buffer, the age pick and the read stage.

========================== ========================================================================
Stall or bypass            Rule
========================== ========================================================================
Queue bypass               The allocation register holds a request, the queue, the descriptor
                           stage and the line stage are empty, a media credit is free and the
                           media request register is empty or leaves in that cycle.
Pop                        The queue holds an entry, a media credit is free and the descriptor
                           stage is empty or moves.
Descriptor and line stage  Both stall behind the media request register. A popped write stays
                           in the descriptor stage, without its write buffer read, while the
                           allocation register holds a host write.
Write hold                 Set when a popped write loses the write buffer port to a host write
                           in a cycle in which it could otherwise move. Kept while a media
                           credit is free, the media request register is empty or leaving and
                           more than ``HOLD_RELEASE`` writes remain in the queue and the
                           descriptor stage after that cycle.
Hold in the top            The top registers ``write_hold`` once and sends no write while that
                           register is set. A write sent in one cycle waits a cycle in the
                           broadcast register and then enters the slice's ingress register, so
                           the first write sent after a hold clears reaches the allocation
                           register four cycles after it.
Age pick                   A slot is ready and the picked slot register is empty or read in that
                           cycle. The oldest ready slot is taken and its ready bit cleared.
Read of the picked slot    The picked slot register is full, the read stage is empty or moves and
                           no response is written to the completion buffer in that cycle. The
                           completion buffer and the tag table are read at the picked slot, and
                           the slot is freed.
Early tag read             A media response is on the port, the picked slot is not read and the
                           read stage is empty or moves. The tag table is read at the response's
                           id.
Tag table read port        One read a cycle, addressed to the picked slot when it is read and
                           otherwise to the media response's id.
Direct completion          In the cycle after an early tag read the response is accepted, the
                           read stage is empty and the completion register is empty or leaves.
                           Other slots may be ready and the picked slot may be read in the same
                           cycle. The completion is loaded from the media response register and
                           the tag table's output, and the slot is freed on the second release
                           port and never marked ready.
Completion buffer write    An accepted read response that does not complete directly. The
                           buffer's address and write enable follow this write alone.
Read stage                 Holds while the completion register is full and ``cpl_ready`` is low.
========================== ========================================================================

================= ==============================================================================
Size              Value
================= ==============================================================================
``ENTRIES``       3
Host tags         3 (a scalarset)
Lines             1, so every pair of requests collides on one address
Data values       3
Media credits     limit 1, 2 or 3, one start state each
Made-up response  1 per run, id 0 to 3, either kind
Write hold        ``HOLD_RELEASE`` 0 (2 in the RTL)
================= ==============================================================================

Three slots is the smallest size at which the queue bypass can meet a popped entry: one request
holds the media request register, one is popped and one arrives. Four fault runs need four slots,
as described under Fault variants. With two slots the variants that take out the bypass rule and
the write buffer port rule pass, so two slots would not have checked those fixes.

Three slots hold at most three writes in the queue and the descriptor stage, so the RTL's release
count of 2 would never keep a hold past the cycle that sets it, and neither would a count of 1.
The model therefore releases at 0. Even so a hold lasts at most two cycles in a row at this size,
so the slice's hold register and the top's two registers are never set at once. Within that the
model reaches a hold kept by its backlog, a hold dropped by a stalled media port, and a write held
back at the top while a slot credit is free. These reach figures were found with extra invariants
in a copy of the model, and ``make model`` does not repeat them.

The model leaves out poison, the error flag per slot and the status counters, the DPA width and
decode, the tier, register writes during traffic (the credit limit is fixed for a run), core and
ring resets, and the merge tree (``cpl_ready`` is free in every cycle). It also leaves out
``cpl_arriving``, which the slice raises to the merge one edge before its output register loads.
The flag is a register of the early tag read and the read of the picked slot, and only the
merge's grant uses it, so no state of the slice depends on it. Because ``cpl_ready`` is free in
every cycle, the model already covers any grant that the merge gives in answer to it. The host
may send a read while a write is held back, which the in-order decode does not do when the held
write is ahead, and the top's slot credit is checked in the cycle in which the request reaches
the slice, earlier than the RTL's registered credit. Both only let the model send more than the
top can.

Results
-------

================================ ============= ======= ================================================
Run                              States        Time    Result
================================ ============= ======= ================================================
``messages``                     682,468       12 s    no error
``slice_pipeline``               1,714,710     65 s    no error
``slice_early_read_beside_pick`` 1,780,446     67 s    no error
================================ ============= ======= ================================================

Times are for two threads, with the checker compiled by ``cc -O2 -mcx16``. Every run is far
under the limit of five minutes, so neither model is cut down further than described above.

The run ``slice_early_read_beside_pick`` is the slice model with an early tag read in every cycle
in which a response is on the port and the read stage is empty or moves, also beside the read of
the picked slot. The picked slot keeps the tag table's port, so that early read returns the picked
slot's entry, and the read stage is full in the next cycle, so the response cannot complete
directly and is stored. The run finds no error. The early read's wait for the pick's read
therefore saves only a useless read and a flag to the merge for a completion that does not come,
and the port order and the direct completion's read stage check hold the tag between them. The
variants "tag port to the early read" and "direct completion past the read stage" each take one
of these two rules out of this run's model.

Fault variants
--------------

Each fix of the design review that a model covers, and each stall, bypass and hold rule of the
slice model that a checked property depends on, is taken out again by setting the constant
``FAULT`` in a copy of the model, and ``make model`` requires that run to fail with the error
given below. A variant that passes, fails with another error or runs out of time fails
``make model``.

================================================ ===== ========== ======= ============================================
Variant (rule taken out)                         Model States     Time    Error
================================================ ===== ========== ======= ============================================
bypass data from ingress (review 1)              slice 4,300      0 s     write sent with the data of another request
bypass past popped entries (review 3)            slice 64,322     2 s     media request register loaded twice
bypass past the credit limit                     slice 3,571      0 s     media credits within the limit
bypass into a full media request register        slice 2,162      0 s     every slot has exactly one holder
pop past the credit limit                        slice 11,729     0 s     media credits within the limit
pop into a held descriptor stage                 slice 4,362      0 s     every slot has exactly one holder
descriptor stage into a held line stage          slice 64,985     1 s     every slot has exactly one holder
line stage into a full media request register    slice 37,910     1 s     every slot has exactly one holder
pop ignores the port (review 2)                  slice 79,865     1 s     write data lost at the write buffer port
pop checked one cycle ahead only                 slice 109,387    2 s     write data lost at the write buffer port
write hold never released (review 34)            slice 1,267,042  39 s    deadlock
direct completion without early read (review 33) slice 14,952     0 s     completion with the tag of another request
early read while the read stage holds            slice 438,337    12 s    completion with the tag of another request
tag port to the early read (review 35)           slice 263,224    7 s     completion with the tag of another request
direct completion past the read stage            slice 268,865    6 s     completion register loaded twice
direct completion past a full output             slice 249,610    7 s     deadlock
direct completion also marks ready               slice 15,689     0 s     every slot has exactly one holder
one release port                                 slice 249,412    6 s     every slot has exactly one holder
buffer port follows every read response          slice 604,984    16 s    completion data lost at the completion
                                                                          buffer port
read ignores the port (review 2)                 slice 602,159    17 s    completion data lost at the completion
                                                                          buffer port
read into a held read stage                      slice 1,157,236  40 s    deadlock
read stage into a full completion register       slice 853,758    26 s    deadlock
pick into a held picked slot register            slice 81,088     2 s     every slot has exactly one holder
slot freed at the pick (review 24)               slice 2,354,377  63 s    media request of the wrong request
response not checked (review 7)                  msg   10         0 s     media credit returned with none in use
waiting set at allocation                        msg   50         0 s     media credit returned with none in use
no slot credits                                  msg   2,172      0 s     request with no free slot
no media credits                                 msg   712        0 s     media request beyond the credit limit
================================================ ===== ========== ======= ============================================

The variants "tag port to the early read" and "direct completion past the read stage" are built on
the model of the run ``slice_early_read_beside_pick``. In the slice model itself the early read
never goes beside the pick's read, so the read stage is always empty in the cycle after an early
read, and taking either rule out there would change no state.

The variants "pop into a held descriptor stage", "pick into a held picked slot register", "pop
checked one cycle ahead only" and "slot freed at the pick" also set ``ENTRIES`` to 4, the data
values to 2 (one write value) and the made-up responses to none, which keeps the four-slot runs
short. At three slots the first two variants reach exactly the states of the slice model
(1,714,710), so neither rule is ever used at that size. The third passes at three slots
(1,663,266 states), and the fourth found no error there within five minutes. The state counts
of the failing runs change from run to run, because the two threads reach the first error in a
different order each time.

Two rules of the slice model have no fault run, because no checked property depends on them.
Setting the write hold only stops the top from sending writes, and the slice model without the
top's check of the hold passes (1,716,582 states, run by hand in a copy of the model). Only the
hold's release is checked, by "write hold never released". The age pick's order is
not checked, since completions may leave in any order. The response check (outstanding bit, write
flag and id range) is taken out in the message model.

Counterexamples
---------------

Cycles are counted from the first request. R and W are reads and writes to the one line, numbered
by slot, and a write's data value is given in parentheses.

Bypass data from ingress
~~~~~~~~~~~~~~~~~~~~~~~~

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1       W0 (1) in the ingress register.
2       W0 allocated to slot 0. W1 (2) in the ingress register.
3       W0 bypasses the queue and takes its data from the ingress register, which holds
        W1's data.
4       The media accepts W0 with data 2.
======= ===============================================================================

Bypass past popped entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shortest trace is a collision. R0 bypasses into the media request register while
``media_req_ready`` is low, so R1 is queued and popped. In cycle 7 the ready rises, R1 leaves the
line stage and R2, with the queue empty and a credit free, bypasses in the same cycle, so the
media request register is loaded twice and one request is lost.

The same variant gives the order fault of the design review with a write in place of R1.

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1 to 3  R0 bypasses into the media request register, ``media_req_ready`` low.
4       W1 (1) is queued because the media request register is busy.
5       W1 is popped into the descriptor stage. R2 is allocated to slot 2.
6       ``media_req_ready`` high. R0 leaves, R2 bypasses the queue, W1 moves to the line
        stage.
7       R2 reaches the media ahead of W1 and reads 0 where 1 is due.
======= ===============================================================================

Stage stalls
~~~~~~~~~~~~

Each of these variants lets one stage load while the stage or register that it feeds is held, or
lets a request past the credit limit. R0 waits in the media request register with
``media_req_ready`` low wherever the issue side is held, and ``cpl_ready`` stays low wherever the
completion side is held.

============================================== =================================================
Variant                                        Failing case
============================================== =================================================
bypass past the credit limit                   With a limit of 1, R0 bypasses into the media
                                               request register in cycle 3, and R1 bypasses in
                                               cycle 4 as the media accepts R0.
bypass into a full media request register      R1 bypasses over R0 in cycle 4, so slot 0 has no
                                               holder.
pop past the credit limit                      With a limit of 1, R1 is queued behind R0 and
                                               popped in cycle 5.
pop into a held descriptor stage               W1 (1) is popped in cycle 5 and waits in the
                                               descriptor stage, because W3 (1) in the
                                               allocation register takes the write buffer port.
                                               R2 is popped over W1 in cycle 6.
descriptor stage into a held line stage        R1 waits in the line stage, and R2 moves from the
                                               descriptor stage over it in cycle 7.
line stage into a full media request register  R1 moves from the line stage over R0 in cycle 7.
read into a held read stage                    R0 completes directly in cycle 6 and waits, the
                                               responses of R1 and R2 are stored in cycles 9 and
                                               10, slot 1 is read in cycle 11 and slot 2 over it
                                               in cycle 12. R1 never completes.
read stage into a full completion register     R0 completes directly in cycle 6 and waits. R1 is
                                               stored in cycle 7, picked in 8 and read in 9, and
                                               moves over R0 in cycle 10. R0 never completes.
pick into a held picked slot register          R0 completes directly in cycle 6 and waits. R1,
                                               R2 and R3 are stored in cycles 7 to 9, and slot 1
                                               is picked in cycle 8. In cycle 9 its read waits
                                               for R3's buffer write, and slot 2 is picked over
                                               it.
============================================== =================================================

Pop ignores the write buffer port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0 holds the media request register with ``media_req_ready`` low, W1 (1) is queued behind it and
W2 (1) follows one cycle later. W1 is popped in cycle 5. In cycle 6 the allocation register holds
W2, whose write takes the write buffer port, and W1's read of the same port is lost. W1 reaches
the media in cycle 8 without its data.

Pop checked one cycle ahead only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This variant keeps the rule as the architecture words it, that a pop is made only when the
ingress register shows no host write for the next cycle, and lets the descriptor stage read the
write buffer whenever it moves.

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1 to 5  R0 bypasses into the media request register, ``media_req_ready`` low. R1 and W2 (1)
        are queued, and R1 is popped in cycle 5.
6       W2 is popped, since the ingress register is empty. W3 (1) arrives in it.
7       R1 waits in the line stage and W2 in the descriptor stage. W3 is allocated.
8       ``media_req_ready`` high. W3 in the allocation register writes the write buffer and
        W2's read in the same cycle is lost.
10      W2 reaches the media without its data.
======= ===============================================================================

Write hold never released
~~~~~~~~~~~~~~~~~~~~~~~~~

R0 bypasses into the media request register, which holds it until cycle 5. W1 (1) is queued and
popped in cycle 5, when W2 (1) reaches the allocation register, so W1 loses the write buffer port
in cycle 6 and the hold is set. Every request then completes, but the hold stays set, so the drain
never lets a write through again and ends in a deadlock.

Direct completion without the early tag read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0 is the only request of an idle slice. Its response arrives in cycle 5 and completes directly in
cycle 6. Without the early read the tag table's output still holds the last entry read (in this
trace none since reset), so the completion carries the tag of another request.

Early tag read while the read stage holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This variant makes the early read whenever a response is on the port and the picked slot is not
read, also while the read stage holds.

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1 to 4  R0 and R1 reach the media. ``cpl_ready`` stays low until cycle 11.
5 to 6  R0 is answered and completes directly, and waits in the completion register.
6 to 9  R1 is answered, stored and picked, and its read fills the read stage, which
        holds with the tag table's output as its tag.
10      A made-up response with the id of the free slot 0 arrives. Its early read
        replaces the tag table's output.
11      R0 leaves and R1 moves into the completion register under the tag of slot 0.
======= ===============================================================================

Tag port to the early read
~~~~~~~~~~~~~~~~~~~~~~~~~~

This variant gives the tag table's port to the early read when both reads fall in one cycle.

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1 to 4  R0 and R1 reach the media. ``cpl_ready`` stays low until cycle 10.
5 to 6  R0 is answered and completes directly, and waits in the completion register.
6 to 8  R1 is answered and stored, and slot 1 is picked.
9       Slot 1 is read as a made-up response with the id of the free slot 0 arrives.
        The early read takes the port, so the read stage is loaded with slot 1 and the
        tag table's output with the entry of slot 0.
10      R0 leaves and R1 moves into the completion register under the tag of slot 0.
======= ===============================================================================

Direct completion past the read stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0, R1 and R2 reach the media, and ``cpl_ready`` stays low until cycle 10. R0 completes directly in
cycle 6 and waits, R1's response is stored in cycle 7, and slot 1 is picked in cycle 8. In cycle
9 slot 1 is read as R2's response arrives, and R2's early read is made beside it and returns the
entry of slot 1. In cycle 10 R0 leaves, R1 moves from the read stage into the completion register,
and R2, whose direct completion no longer checks the read stage, is loaded into it as well.

Direct completion that also marks the slot ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lone read completes directly in cycle 6, and its slot is freed and marked ready in the same
cycle, so it has two holders.

Direct completion into a full completion register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0 and R1 are answered in cycles 5 and 6. R0 completes directly and waits with ``cpl_ready`` low,
and R1 completes directly over it in cycle 7. R0 never completes, and the drain stops with its
tag in flight.

One release port
~~~~~~~~~~~~~~~~

This variant frees slots through one port, which takes the picked slot whenever the picked slot
register is full, as the slice did while a direct completion waited for that register to be
empty. R0, R1 and R2 reach the media, and ``cpl_ready`` stays low until cycle 9. R0 completes
directly in cycle 6 and waits, R1's response is stored in cycle 7, and slot 1 is picked in cycle
8 as R2's response arrives. In cycle 9 R0 leaves, R2 completes directly and slot 1 is read. Only
slot 1 is freed, and slot 2 is left with no holder.

Buffer port following every read response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This variant writes every accepted read response to the completion buffer, as the slice did
while no read of the picked slot could go beside a direct completion.

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1 to 6  R0, R1 and R2 are sent, and R0 is answered in cycle 5 and completes directly.
        ``cpl_ready`` stays low until cycle 10.
7 to 9  R1 is answered and stored, and slot 1 is picked in cycle 9 as R2's response
        arrives.
10      R0 leaves, R2 completes directly and slot 1 is read beside it. R2's data are
        written to the completion buffer in the same cycle, so slot 1's read is lost.
12      The top takes R1's completion without its data.
======= ===============================================================================

Read ignores the completion buffer port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three reads go to the media, and ``cpl_ready`` stays low until cycle 10. R0 is answered in cycle
5, completes directly in cycle 6 and waits in the completion register, so the response of R1
(cycle 6) is stored and slot 1 is picked in cycle 8. The response of R2 arrives in that cycle and
cannot complete directly behind the full completion register, so it writes the completion buffer
in cycle 9, the cycle in which the read of slot 1 is taken from it, and the write wins. The read
stage passes the lost data on, and the top takes R1's completion without its data.

Slot freed at the pick
~~~~~~~~~~~~~~~~~~~~~~

This variant frees the slot when it is loaded into the picked slot register, as the slice did
before the pick was registered. It needs the picked slot's read to wait two cycles while a new
request is allocated the slot and writes its tag, so the run has four slots.

======= ===============================================================================
Cycle   Event
======= ===============================================================================
1 to 6  R0, R1 and R2 reach the media, and R1 is answered. ``cpl_ready`` stays low
        until cycle 13.
7       R1 completes directly and waits in the completion register.
8 to 9  The responses of R2 and R0 are stored. Slot 2 is picked.
10      Slot 2 is read into the read stage, which then holds. Slot 0 is picked and
        freed. R3 arrives in the ingress register.
11      R3 is allocated slot 0.
12      R3 writes its tag into the tag table and bypasses into the media request
        register, where it waits.
13      R1 leaves, R2 moves on, and the read of slot 0 takes R3's tag.
14      R2 leaves, and the completion under R3's tag moves on.
15      That completion retires R3, and R3's media request, accepted in the same
        cycle, finds its tag no longer in flight.
======= ===============================================================================

Response not checked
~~~~~~~~~~~~~~~~~~~~

A made-up read response with id 0 reaches slice 0 while no request is outstanding. It is taken,
marks slot 0 ready and returns a media credit that was never taken.

Waiting set at allocation
~~~~~~~~~~~~~~~~~~~~~~~~~

R0 to line 0 is allocated to slot 0 of slice 0 and waits in the queue. A made-up read response
with id 0 arrives and, with the waiting bit already set, is taken as R0's answer before R0 has
left. It marks R0 ready to complete without reaching the media and returns a media credit that
was never taken.

No slot credits
~~~~~~~~~~~~~~~

Three reads to line 0 are sent to slice 0, which has two slots. The third finds no free slot.

No media credits
~~~~~~~~~~~~~~~~

Two reads to line 0 are sent to slice 0, whose limit is 1. The second leaves while the first is
still at the media.

Decisions
---------

The models fixed the following rules, which the specification must state.

#. The order point of one line is the slice's allocation order. Requests leave for the media in
   that order, and the media controller must keep it for one address.
#. A slot's waiting bit is set when its media request is accepted at the media port, and cleared
   when its response is accepted. Set at allocation, it lets a stale response complete a request
   that has not yet left the queue.
#. A media credit is taken by a pop or a bypass and returned when a matching response is
   accepted. A dropped response returns none.
#. The slice frees a slot when the picked slot's completion buffer and tag table entries are
   read, one cycle or more after the pick, or in the cycle of its direct completion. Both can
   fall in one cycle, so the slot flags have two release ports. The top regains the slot credit
   when it accepts the completion, so the slice always holds a free slot for every credit.
#. A request bypasses the queue only when the queue, the descriptor stage and the line stage are
   empty, a media credit is free and the media request register is empty or leaves in that
   cycle. A bypassed write is not written to the write buffer.
#. The descriptor and line stages stall as a whole behind the media request register, and a pop
   is made only when the descriptor stage is empty or moves. Nothing popped is dropped.
#. A popped write reads the write buffer only in a cycle in which the allocation register holds
   no host write, and otherwise waits in the descriptor stage. Checking the ingress register
   when the pop is made is not enough, because the descriptor stage can stall behind the media
   request register into the cycle of a later host write.
#. The completion buffer is written only for an accepted read response that does not complete
   directly, and its address and write enable follow that write alone. The picked slot is not
   read in a cycle with such a write, because the write and the read are taken at the same edge.
   A dropped response and a direct completion leave the port free for the read. The read stage
   holds while the completion register is full, the picked slot register holds while the read
   stage does, and no pick is made while it holds.
#. The age pick orders the ready slots by allocation. No checked property depends on the order.
#. ``media_req_ready`` is used in the same cycle by the bypass and the pop. A registered ready
   would need a second entry at the media request port.
#. A stale response that carries the id and kind of a slot that is waiting cannot be told from the
   awaited one. The models send made-up responses only when they differ, and the rule of the
   integration notes that no transfer crosses a core reset covers the rest.
#. The tag table has one read port, and its output is the tag of the read stage and of the
   direct completion. The read of the picked slot has the port first. An early tag read at the
   media response port is made only when the picked slot is not read and the read stage is empty
   or moves, so it never replaces a tag that the read stage still holds or is about to load. A
   response completes directly only in the cycle after an early read of its own id, and only
   while the read stage is empty, so a direct completion and the read stage never load the
   completion register together. The early read's wait for the pick's read is not needed for
   these checks while the port order and the read stage check stand, as the run
   ``slice_early_read_beside_pick`` shows.
#. A direct completion needs the completion register to be empty or leaving. It may pass older
   slots that wait in the completion buffer and may go beside the read of the picked slot. Its
   slot is freed at once on its own release port and never marked ready, and its data are not
   written to the completion buffer.
#. The write hold only delays the top's writes, so no ownership, data or order check depends on
   it. It must be released, so a drain is complete only when it is clear in the slice and in the
   top's registers. The hold is kept only while more than ``HOLD_RELEASE`` writes wait in the
   queue and the descriptor stage, so it clears once the slice is idle.
#. The write backlog counts exactly the writes in the queue and the descriptor stage. A bypassed
   write is never counted.

Bench cases
-----------

Nine counterexamples are cases of the top-level testbench, driven through slice 0 of the top
and checked by the reference model.

============================== ================================================================
Case                           Stimulus
============================== ================================================================
``model_bypass_write_pair``    Four pairs of back-to-back writes with different data to one
                               line of idle slice 0, each followed by a read of the line that
                               must return the second write's data.
``model_bypass_behind_pop``    A read held in the media request register by a low
                               ``media_req_ready``, a write queued behind it, and a read of the
                               write's line sent zero to three cycles after the write is taken,
                               then the ready raised. The read returns the write's data. A
                               second variant puts a read where the write was, and every
                               request completes once.
``model_pop_port``             With the media request register held, two writes to slice 0
                               sent zero to two cycles apart, so that the first is popped while
                               the second is in the allocation register. Both lines are read
                               back.
``model_pick_port``            36 rounds of three reads to slice 0. With ``host_drs_ready`` low
                               and seven spare reads answered to fill the slice's path to the
                               host, the reads are answered 0 to 2 cycles apart and the host
                               is released 0 to 11 edges later, so that a response is written
                               to the completion buffer at the edge at which the first stored
                               read is due to be read. The case fails unless that happens in
                               some round (16 times on the current RTL).
``model_tag_port``             Five rounds of one read and a made-up response with the slot id
                               that a spare has just freed, set so that it arrives beside the
                               pick's read of the tag table or while the read stage holds. The
                               case fails unless both are seen.
``model_pop_stall_port``       A read held in the media request register, a read and two writes
                               queued behind it, and ``media_req_ready`` raised two to nine
                               cycles after the second write is taken, so that it rises in
                               each cycle around that write's allocation. Both lines are read
                               back.
``model_stale_response``       With a credit limit of 1, media responses with the id of a free
                               slot, of a slot held in the media request register, with the
                               wrong write flag and with an id of ``ENTRIES`` or more. Each is
                               dropped and counted, and makes no completion and no credit.
``model_slot_credits``         ``ENTRIES`` + 1 requests to one slice with a slow media, followed
                               by a request to another slice that waits behind them.
``model_media_credits``        A credit limit of 1 and two reads to one slice. The second media
                               request waits for the first response.
============================== ================================================================

The counterexamples of the issue side's stage stalls, the write hold, the pop checked one cycle
ahead only and the slot freed at the pick have no bench case of their own yet. Those of the
direct completion, the release ports and the read stage are reached in the rounds of
``model_pick_port`` and ``model_tag_port`` but are not counted there one by one.

Running
-------

``make model`` needs rumur and a C compiler. It writes each run to ``build/model/``, uses two
threads per run, stops each run after five minutes, and fails when a tool is missing, when a clean
run reports an error or a deadlock, when a fault variant does not fail with its error, or when a
run is cut off. A whole ``make model`` takes about eleven minutes, most of it in the three runs
that must pass, the four-slot run of the slot freed at the pick, the runs that end in a deadlock
after a long search, and in compiling the thirty-one checkers.
