Protocol models
===============

The request and completion protocol of Lewisia-ISU is checked with two Murphi models in
``protocol/``, run by ``make model`` with rumur outside CI. ``messages.m`` holds the messages
between the host, the top, the slices and the media. ``slice_pipeline.m`` holds one slice cycle by
cycle, with every table and stage that reads slot state and writes it later, and the top's side of
the slice's write and read holds. Both follow the Lewisia-ISU architecture (Request path,
Completion path, Ordering) with the fixes of the design review. Where the architecture leaves a choice open, the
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
            drains. In the slice model the write and read holds must also clear, in the
            slice and in the top. A state from which the unit cannot drain is reported as a deadlock.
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
a media request leaving the queue, a media response, an age pick, and a completion merged to the
host. The media applies a request to its memory when it accepts it, so the media keeps the order of
one address, and it answers the requests that it holds in any order. The merge takes completions
from the slices and from the unmapped-answer FIFO in any order.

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

Neither the direct completion nor the slice's write and read holds are in the message model,
and none of them needs a change to it. A direct completion is a response accepted and completed
in the next cycle, the same two events in the same order, taken only when no other slot is ready.
A hold only delays the top's sending of a write or a read, and the model already lets a broadcast
wait for any time. The write hold is released by the slice's own queue and media credits and the
read hold by its own completions leaving, and neither waits for the decode, so a hold cannot close
a cycle of waits between slices. Both releases are checked in the slice model.

The model leaves out the timing of the decode and broadcast pipelines, the alternation between
Req and RwD (the host issues one request at a time, so the order of issue is the order of
acceptance), the weighted round-robin (any order is allowed, so fairness is not checked), poison
and media errors, register writes during traffic, and resets.

Slice pipeline model
--------------------

One rule is one ``core_clk`` cycle. Its parameters are the inputs of that cycle: the broadcast
request (none, a read, or a write with its data), ``media_req_ready``, the media response on the
port (none, the response of any request that the media holds, or a made-up one) and
``cpl_ready``. The top sends a request only while it holds a slot credit, and a write or a read
only if the top's hold register of its kind was clear in the cycle before, when the broadcast
register was loaded. The media
accepts any request and answers in any order at least one cycle later.

================================== ==============================================================
Table or stage                     Modelled as
================================== ==============================================================
Top hold registers                 ``write_hold`` and ``read_hold`` registered in the top
Broadcast holds                    the top hold registers as they were when the broadcast
                                   register was loaded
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
Tag table output                   tag and write flag of the last entry read, kept until the
                                   next read
Media response register            write, id and data, checked against the slot flags
Early read flag                    set in the cycle after an early tag read
Completion buffer                  one line per slot, a single port
Read stage                         completion buffer read data, and a copy of the entry read
                                   for the tag check
Completion register                held while ``cpl_ready`` is low
Read hold register                 ``read_hold``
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
Hold in the top            The top registers ``write_hold`` and ``read_hold`` once, and sends no
                           write, or no read, while the register of its kind is set. A write sent in one cycle waits a cycle in the
                           broadcast register and then enters the slice's ingress register, so
                           the first request sent after a hold clears reaches the allocation
                           register four cycles after it.
Early tag read             A media response is on the port, the picked slot register is empty
                           and the read stage is empty or moves. The tag table is read at the response's
                           id.
Direct completion          In the cycle after an early tag read the response is accepted, no
                           slot is ready, the picked slot register is empty and the completion
                           register is empty or leaves. The completion is loaded from the media
                           response register and the tag table's output, and the slot is freed
                           and never marked ready.
Completion buffer write    An accepted read response that does not complete directly.
Read of the picked slot    The picked slot register is full, the read stage is empty or moves and
                           the media response register holds no accepted read response, which
                           with a slot picked is always written to the completion buffer. The
                           slot is freed.
Read hold                  Set when the read of the picked slot loses the completion buffer port
                           to a stored response in a cycle in which it could otherwise move.
                           Kept while any slot is ready.
Age pick                   A slot is ready and the picked slot register is empty or read.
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
holds the media request register, one is popped and one arrives. Two fault runs need four slots,
as described under Counterexamples. With two slots the variants that take out the bypass rule and
the write buffer port rule pass, so two slots would not have checked those fixes.

Three slots hold at most three writes in the queue and the descriptor stage, so the RTL's release
count of 2 would never keep a hold past the cycle that sets it, and neither would a count of 1.
The model therefore releases at 0. Even so a hold lasts at most two cycles in a row at this size,
so the slice's hold register and the top's two registers are never set at once. Within that the
model reaches a hold kept by its backlog, a hold dropped by a stalled media port, and a write held
back at the top while a slot credit is free. The read hold, too, lasts at most two cycles in a
row, and the model reaches a read hold kept by a ready slot and a read held back at the top while
a slot credit is free. These reach figures were found with extra invariants in a copy of the
model, and ``make model`` does not repeat them.

The model leaves out poison, the error flag per slot and the status counters, the DPA width and
decode, the tier, register writes during traffic (the credit limit is fixed for a run), core and
ring resets, and the merge tree (``cpl_ready`` is free in every cycle). The host may send a
request of one kind while the other kind is held back, which the in-order decode does not do
when the held request is ahead, and the top's slot credit is
checked in the cycle in which the request reaches the slice, earlier than the RTL's registered
credit. Both only let the model send more than the top can.

Results
-------

================================ ============= ======= ================================================
Run                              States        Time    Result
================================ ============= ======= ================================================
``messages``                     700,900       12 s    no error
``slice_pipeline``               1,923,934     75 s    no error
``slice_direct_past_ready``      1,895,470     69 s    no error
================================ ============= ======= ================================================

Times are for two threads, with the checker compiled by ``cc -O2 -mcx16``. Every run is far
under the limit of five minutes, so neither model is cut down further than described above. The
run ``slice_direct_past_ready`` is the slice model without the condition that a direct completion
waits while another slot is ready.

Fault variants
--------------

Each fix of the design review that a model covers, and each rule of the direct completion and
the holds that a checked property depends on, is taken out again by setting the constant
``FAULT`` in a copy of the model, and ``make model`` requires that run to fail with the error
given below. A variant that passes, fails with another error or runs out of time fails
``make model``.

======================================= ===== ========== ======= =============================================
Variant (rule taken out)                Model States     Time    Error
======================================= ===== ========== ======= =============================================
bypass data from ingress (review 1)     slice 4,300      0 s     write sent with the data of another request
bypass past popped entries (review 3)   slice 64,875     2 s     media request register loaded twice
pop ignores the port (review 2)         slice 79,985     2 s     write data lost at the write buffer port
read ignores the port (review 2)        slice 616,238    16 s    completion data lost at the completion buffer
                                                                 port
pop checked one cycle ahead only        slice 110,939    2 s     write data lost at the write buffer port
slot freed at the pick (review 24)      slice 2,641,153  64 s    media request of the wrong request
direct completion without early read    slice 15,041     0 s     completion with the tag of another request
early read while the read stage holds   slice 441,714    12 s    completion with the tag of another request
direct completion beside a pick read    slice 252,166    6 s     every slot has exactly one holder
direct completion also marks ready      slice 15,737     0 s     every slot has exactly one holder
direct completion past a full output    slice 252,608    6 s     deadlock
write hold never released               slice 1,357,034  44 s    deadlock
read hold never released                slice 1,279,127  44 s    deadlock
response not checked (review 7)         msg   10         0 s     media credit returned with none in use
waiting set at allocation               msg   41         0 s     media credit returned with none in use
no slot credits                         msg   294        0 s     request with no free slot
no media credits                        msg   1,442      0 s     media request beyond the credit limit
======================================= ===== ========== ======= =============================================

The variants "pop checked one cycle ahead only" and "slot freed at the pick" also set ``ENTRIES``
to 4, the data values to 2 (one write value) and the made-up responses to none, which keeps the
four-slot runs short. The state counts of the failing runs change from run to run, because the
two threads reach the first error in a different order each time.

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

Pop ignores the write buffer port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0 holds the media request register with ``media_req_ready`` low, W1 (1) is queued behind it and
W2 (1) follows one cycle later. W1 is popped in cycle 5. In cycle 6 the allocation register holds
W2, whose write takes the write buffer port, and W1's read of the same port is lost. W1 reaches
the media in cycle 8 without its data.

Read ignores the completion buffer port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three reads go to the media, and ``cpl_ready`` stays low until cycle 10. R0 is answered in cycle
5, completes directly in cycle 6 and waits in the completion register, so the response of R1
(cycle 6) is stored and slot 1 is picked in cycle 8. The response of R2 arrives in that cycle and
writes the completion buffer in cycle 9, the cycle in which the read of slot 1 is taken from it,
and the write wins. The read stage passes the lost data on, and the top takes R1's completion
without its data.

Slot freed at the pick
~~~~~~~~~~~~~~~~~~~~~~

This variant frees the slot when it is loaded into the picked slot register, as the slice did
before the pick was registered. It needs the picked slot's read to wait two cycles while a new
request is allocated the slot and writes its tag. With three slots and three host tags only one
other request can be in flight beside the picked one and the new one, and its stored response
holds the read for one cycle, so the run has four slots.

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

Direct completion without the early tag read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0 is the only request of an idle slice. Its response arrives in cycle 5 and completes directly in
cycle 6. Without the early read the tag table's output still holds the last entry read (in this
trace none since reset), so the completion carries the tag of another request.

Early tag read while the read stage holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This variant makes the early read whenever the picked slot register is empty, also while the read
stage holds.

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

Direct completion beside the read of the picked slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0, R1 and R2 are at the media. R0 completes directly and waits in the completion register, so
the response of R1 is stored and slot 1 is picked. The response of R2 arrives in the cycle of
that pick. In the next cycle ``cpl_ready`` rises and R2 completes directly, since the variant
leaves out the picked slot condition. The one release port takes the picked slot whenever the
picked slot register is full, so slot 1 is freed while it is still picked and slot 2 is never
freed.

Direct completion that also marks the slot ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lone read completes directly in cycle 6, and its slot is freed and marked ready in the same
cycle, so it has two holders.

Direct completion into a full completion register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R0 and R1 are answered in cycles 5 and 6. R0 completes directly and waits with ``cpl_ready`` low,
and R1 completes directly over it in cycle 7. R0 never completes, and the drain stops with its
tag in flight.

Write hold never released
~~~~~~~~~~~~~~~~~~~~~~~~~

R0 bypasses into the media request register, which holds it until cycle 5. W1 (1) is queued and
popped in cycle 5, when W2 (1) reaches the allocation register, so W1 loses the write buffer port
in cycle 6 and the hold is set. Every request then completes, but the hold stays set, so the drain
never lets a write through again and ends in a deadlock.

Read hold never released
~~~~~~~~~~~~~~~~~~~~~~~~

R0, R1 and R2 are at the media. R0 completes directly in cycle 6 and waits in the completion
register, so the response of R1 is stored and slot 1 is picked in cycle 9, when the response of
R2 arrives. In cycle 10 R2's response is stored and the read of slot 1 waits for the port, so the
read hold is set. Every request then completes, but the hold stays set, and the drain ends in a
deadlock.

Response not checked
~~~~~~~~~~~~~~~~~~~~

A made-up read response with id 0 reaches slice 0 while no request is outstanding. It is taken,
marks slot 0 ready and returns a media credit that was never taken.

Waiting set at allocation
~~~~~~~~~~~~~~~~~~~~~~~~~

W0 to line 1 is allocated to slot 0 of slice 1 and waits in the queue. A made-up write response
with id 0 arrives and, with the waiting bit already set, is taken as W0's answer before W0 has
left. It marks W0 ready to complete without reaching the media and returns a media credit that was
never taken.

No slot credits
~~~~~~~~~~~~~~~

Three requests to line 1 are sent to slice 1, which has two slots. The third finds no free slot.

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
   read, one cycle or more after the pick, or in the cycle of its direct completion. The top
   regains the slot credit when it accepts the completion, so the slice always holds a free slot
   for every credit.
#. A request bypasses the queue only when the queue, the descriptor stage and the line stage are
   empty, a media credit is free and the media request register is empty or leaves in that
   cycle. A bypassed write is not written to the write buffer.
#. The descriptor and line stages stall as a whole behind the media request register, and a pop
   is made only when the descriptor stage is empty or moves. Nothing popped is dropped.
#. A popped write reads the write buffer only in a cycle in which the allocation register holds
   no host write, and otherwise waits in the descriptor stage. Checking the ingress register
   when the pop is made is not enough, because the descriptor stage can stall behind the media
   request register into the cycle of a later host write.
#. The picked slot is not read in a cycle in which the media response register holds an
   accepted read response, because with a slot picked that response is written to the completion
   buffer, and the write and the read are taken at the same edge. A dropped response leaves the
   port free. The read stage holds while the
   completion register is full, the picked slot register holds while the read stage does, and no
   pick is made while it holds.
#. The age pick orders slots by allocation.
#. ``media_req_ready`` is used in the same cycle by the bypass and the pop. A registered ready
   would need a second entry at the media request port.
#. A stale response that carries the id and kind of a slot that is waiting cannot be told from the
   awaited one. The models send made-up responses only when they differ, and the rule of the
   integration notes that no transfer crosses a core reset covers the rest.
#. The tag table's output is the read stage's tag. An early tag read at the media response port
   is made only when the picked slot register is empty and the read stage is empty or moves, so
   it never replaces a tag that the read stage still holds or is about to load. A response completes directly only in
   the cycle after an early read of its own id, and the read stage is then always empty, so a
   direct completion and the read stage never load the completion register together.
#. A direct completion needs the picked slot register to be empty, because the one release port
   takes the picked slot whenever that register is full. It needs the completion register to be empty or leaving. Its slot is freed at once and
   never marked ready, and its data are not written to the completion buffer.
#. A direct completion also waits while any other slot is ready. No checked property depends on
   this condition, and the run ``slice_direct_past_ready`` without it finds no error. It keeps
   an older ready slot ahead of a new response, since the models allow completions in any order.
#. The write and read holds only delay the top's writes and reads, so no ownership, data or
   order check depends on them. They must be released, so a drain is complete only when both are
   clear in the slice and in the top's registers. The write hold is kept only while more than
   ``HOLD_RELEASE`` writes wait in the queue and the descriptor stage, and the read hold only
   while a slot is ready, so both clear once the slice is idle.
#. The write backlog counts exactly the writes in the queue and the descriptor stage. A bypassed
   write is never counted.

Bench cases
-----------

Each counterexample becomes a case of the top-level testbench, driven through one slice of the
top and checked by the reference model.

============================== ================================================================
Case                           Stimulus
============================== ================================================================
``model_bypass_write_pair``    Back-to-back writes with different data to one line of an idle
                               slice, then a read of the line.
``model_bypass_behind_pop``    A read held in the media request register by a low
                               ``media_req_ready``, a write queued behind it and popped, and a
                               read of the same line arriving as the write is popped, then the
                               ready raised. The read returns the write's data. A second run
                               uses three reads, and every one completes once.
``model_pop_port``             With the media request register held, two writes to one slice on
                               consecutive cycles, so that the first is popped while the second
                               is in the allocation register.
``model_pick_port``            Three reads to one slice with the completion return held, so
                               that the first completes directly and waits in the slice's
                               output register and the other two are stored. The third
                               response follows the second by one, two and three cycles in
                               turn, and every completion's data are checked.
``model_pop_stall_port``       A read held in the media request register, then a read and two
                               writes queued, with ``media_req_ready`` raised in the cycle in
                               which the second write is in the allocation register.
``model_stale_response``       Media responses with the id of a free slot, of a queued slot not
                               yet sent, with the wrong write flag and with an id of
                               ``ENTRIES`` or more. Each is dropped and counted, and makes no
                               completion and no credit.
``model_slot_credits``         ``ENTRIES`` + 1 requests to one slice with a slow media, followed
                               by a request to another slice that waits behind them.
``model_media_credits``        A credit limit of 1 and two reads to one slice. The second media
                               request waits for the first response.
``model_direct_tag``           A read that completes through the pick (a second response
                               arrives while its completion waits), then a lone read and a lone
                               write to the same slice, which complete directly under their
                               own tags and complete once.
``model_direct_read_stage``    The completion return held while one completion waits in the
                               slice's output register and a second in its read stage, then a
                               made-up response with the id of a free slot and an awaited
                               response. Every completion carries its own tag.
``model_direct_beside_pick``   Three reads to one slice with the completion return held, so
                               that the first completes directly, the second is picked as the
                               third's response arrives, and the return is released in the next
                               cycle. ``ENTRIES`` further requests to the slice then complete.
``model_direct_full_output``   Two reads answered on consecutive cycles while the completion
                               return is held, then released. Both complete once.
``model_write_hold``           A read held in the media request register, two writes queued
                               behind it so that the first is popped while the second is in the
                               allocation register, then the ready raised. Every request
                               completes, and a later write to the slice is sent and completes.
``model_read_hold``            Three reads to one slice with the completion return held, so
                               that the first completes directly, the second is picked and the
                               third's response takes the completion buffer port from its read.
                               Every request completes, and a later read to the slice is sent
                               and completes.
============================== ================================================================

Running
-------

``make model`` needs rumur and a C compiler. It writes each run to ``build/model/``, uses two
threads per run, stops each run after five minutes, and fails when a tool is missing, when a clean
run reports an error or a deadlock, when a fault variant does not fail with its error, or when a
run is cut off. A whole ``make model`` takes about nine minutes, most of it in the three runs
that must pass, the four-slot run of the slot freed at the pick, the two runs of a hold never
released, and in compiling the twenty checkers.
