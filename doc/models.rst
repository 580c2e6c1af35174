.. ============================================================================
.. models.rst
.. Murphi models of flow control and buffer pipeline
.. ============================================================================

===========================================
Mistle-IRP flow control and pipeline models
===========================================

1 Models
========

Two Murphi models check the protocol between the link partner, the shared
buffer and the switch allocator. ``model/irp_msg.m`` works at message level.
Its link partner, port, allocator and crossbar side are separate rule sets that
exchange messages in any interleaving, and a message that its receiver does not
expect in its current state is an error. ``model/irp_pipe.m`` steps the buffer
and request pipeline of the port one core cycle per rule, with every table of
the buffer manager. Both are checked exhaustively by Rumur. The interface rules
that they hold to are those of the Mistle-IRP interface datasheet, sections 3,
5, 6 and 7, and both follow the request rules of the RTL (section 4).

Both models run at the smallest size at which requests collide, with two VCs
sharing three slots. Their sizes are listed below.

=====================  ===============  ====================================
parameter              value            reason
=====================  ===============  ====================================
VCs                    2                two VCs contend for the request slot
slots                  3                shared pool, one spare beyond a VC
credits                2 and 1          VC 0 can hold a speculative next flit
packet length          1 or 2 flits     head after tail on one VC
flit numbers           modulo 3         two flits of a VC in flight at most
resource refusals      2 (message),     longest run per VC that the
                       3 (pipeline)     allocator may give (specification,
                                        section 5)
aging limit            2                scaled down from 16 cycles
rewind delay           any (message),   scaled down from 7 or 8 cycles
                       3 or 4
                       (pipeline)
=====================  ===============  ====================================

In the RTL, a ready VC that round-robin alone passes over waits for at most
seven picks, one for each other VC. Its count of 16 cycles is therefore
reached only when heads in their first evaluation have taken slots ahead of
it. With two VCs, round-robin alone passes a VC at most once, so a limit of 2
takes the same place in the models.

In the RTL a refused flit is due again 7 or 8 cycles after the refused
request, as the retry generator of its VC gives (interface datasheet, section
6.2), and a due flit takes the request slot after the heads in their first
evaluation. The pipeline model chooses 3 or 4 cycles freely at each refusal,
where 3 is the shortest delay at which the rewound flit is chosen after the
answers to every earlier request of its VC, and gives a due flit the same
place in the request order. The message model lets a refused VC be presented
again at any time after the port has taken the refusal, which covers every
delay.

Idle fields (empty slots, unused channel and register entries, list pointers
of an empty VC, the retry flag of a head that has been presented) are
undefined or cleared, so that states differ only in live data.

2 Message model
===============

2.1 Structure
-------------

The messages and the state of each side are listed below.

=================  ===================================  ==========================
side               state                                sends
=================  ===================================  ==========================
link partner       credit counter, next flit and open   flit on the link channel
                   packet per VC
port               slot pool with a presented flag per  request (VC, repeat),
                   head, VC queue, speculative          credit return per VC
                   position, aging count,
                   ``lnk_rdy_o``
allocator          outcome of the last answer, run of   grant or no grant
                   resource refusals per VC
crossbar side      next expected flit and open packet   none
                   per VC
=================  ===================================  ==========================

The port may send a request while one is unanswered, and at most two are
unanswered. A request sent while the previous one is unanswered falls in the
next cycle in the real pipeline, so the allocator applies rules 1 and 2 of the
interface datasheet, section 6.2, to it. A request sent after the port has
taken the previous answer is at least two cycles later, and neither rule
applies. The port may take any free slot, which covers every order of the
free list.

A head that has been presented before is sent as a repeat, and it is not
eligible while the last request sent is of its own VC. The round-robin
pointer moves past the VC of every request, except that a head in its first
evaluation may leave it in place, as the RTL does for a head taken in the
cycle in which its route arrives. Without this, round-robin alone serves a
waiting VC at two VCs, and a copy of the model without aging passes.

``lnk_rdy_o`` starts low, with the partner holding no credit. It rises when
every slot is free and no flit is on the link channel, and the port then
returns the full partition. Clearing ``CTRL.ENABLE`` lowers it in any state
with no flit on the link channel. The partner's counters and the credits on
their way to it are then cleared, buffered flits still leave without a credit
return, and an open packet is continued after ``lnk_rdy_o`` rises again.

2.2 Checks
----------

The checks of the message model are listed below.

===============================  ============================================
check                            form
===============================  ============================================
slot ownership                   invariant, a slot is free or in exactly one
                                 queue entry
data and order                   invariant, stored flits follow the last one
                                 sent, and the crossbar side checks every flit
no loss or duplication           invariant on flit numbers per VC
credit conservation              invariant, partner, returns in flight, link,
                                 buffer and the port's count add up to the
                                 partition while ``lnk_rdy_o`` is high, and
                                 the partner holds none while it is low
unexpected messages              error on a flit without credit, a credit
                                 above the partition, a grant of a flit that
                                 is not the oldest of its VC, a refusal of a
                                 flit not in its queue, a flit presented again
                                 before the answer to its grant, a rewind to a
                                 flit behind the oldest of its VC
deadlock freedom                 Rumur liveness, a drained port is reachable
                                 from every state, and no state is stuck
starvation freedom               bounded progress counters as errors (below)
===============================  ============================================

Rumur's liveness only proves that a drained state is reachable, so starvation
is checked with two bounded counters. A ready VC that another VC passes over
counts one, and once the count reaches the aging limit only a head in its
first evaluation may pass it. The interface datasheet, section 6.2, accepts
that a link sending a new head on an empty VC in every cycle can hold a VC
off for as long as it does so, which is why such a head may pass. A VC also
counts each answer without a grant and must be granted before the count
passes 4. The bound of 4 is derived from the allocator's run of at most 2
resource refusals, each of which can be followed by one forced refusal.

3 Pipeline model
================

3.1 Tables and timing
---------------------

The model holds the tables of the buffer manager, updated together at each
clock edge.

========================  ==================================================
table                     content
========================  ==================================================
input register            flit on the link pins in the previous cycle
write pipeline register   flit and its slot, one cycle after the input
                          register
write-through register    flit and slot written into the macro at the end of
                          the cycle
free list                 FIFO of free slots
slot data                 flit number and VC, undefined until written
slot metadata             next slot, head, tail, route countdown, late flag,
                          presented flag
VC lists                  first, last, count, speculative pointer, passed
                          flag, aging count
request registers         request of this cycle and of the previous cycle
rewind state              per VC, cycles until the rewound flit is due and
                          whether it waits, and the earlier of two refusals
crossbar register         granted flit and its slot
credit register           credit on ``lnk_crd_o`` in this cycle
open-packet records       per input VC, head sent and tail not
reset sequencer           run, stop or tails, and the stop count
========================  ==================================================

The cycles below are counted from the cycle in which a flit is on the link
pins (cycle 0), as in the interface datasheet, section 6.3. A request is
made in cycle t.

=====  ====================================================================
cycle  step
=====  ====================================================================
0      flit on the pins, credit checked
1      input register, slot taken from the free list, flit appended to its
       VC list at the end of the cycle
2      write pipeline register, earliest request of a body flit
3      write-through register, macro written at the end of the cycle
5      earliest request of a head (cycle 6 after a parity retry)
t+1    answer to the request of cycle t, buffer read of that request
t+2    granted flit on the crossbar register, slot freed at the end, no
       request of the VC if its request of cycle t was refused
t+3    credit on ``lnk_crd_o``, counted by the partner at the end, earliest
       request of the rewound flit (t+4 at the longer delay)
=====  ====================================================================

The request of each cycle is chosen in the cycle before, in this order: a
head in its first evaluation in its cycle 6, any other head in its first
evaluation, a due rewound flit (the earlier refusal first), a VC at the aging
limit, then round-robin. A head that has been presented is a repeat, and it is
not chosen for the cycle after a request of its own VC. The round-robin
pointer stays in place when a head is taken in the cycle in which its route
countdown ends.

Only the write-through bypass is modelled. A body flit whose earlier flits have
all been presented is requested in its cycle 2 and read in its cycle 3, while
it sits in the write-through register. Any other read of a slot that has not
been written is an error.

3.2 Checks
----------

The pipeline model keeps the checks of section 2.2, with slot ownership
extended to the free list and the crossbar register, and adds the checks below.

==========================  ================================================
check                       form
==========================  ================================================
free slots                  invariant, a free slot holds no data and is not
                            being written
read data                   error on a read of a slot not yet written
head latency                error if a head that arrives with no earlier
                            flit of its VC waiting is not requested by
                            cycle 6
core reset                  error if a granted flit is still in flight when
                            the core enters reset, if a request is presented
                            into reset, or if a poisoned tail reaches a
                            closed packet
==========================  ================================================

Heads in their first evaluation take the slot ahead of an aged VC, so the
head bound is checked in every state with no exception for contention. At
this size the aged class never decides a request in the pipeline model. A
copy without it explores exactly the same states, so aging is checked in the
message model only.

3.3 Core reset
--------------

A reset request is taken in any cycle without a link flit. Requests stop at
once, so none is presented in the two cycles before the core enters reset, and
the flit granted for the last request leaves in the cycle before reset. From
the request on, the model keeps only that request (with its flit and whether
it was the oldest of its VC) and the crossbar register, and clears the other
tables at once, to keep the state space small. In reset the partner's
credits go to zero. Each VC whose open-packet record is set then presents one
poisoned tail through the allocator, with at most one tail of a VC in flight,
and ``lnk_rdy_o`` rises only after every record is clear. The partner then
gets its full partition back and starts a new packet on every VC.

4 Decisions
===========

The models take the following readings, which are those of the RTL. The case
that rules out the alternative to a reading is listed in section 6.

1. A head is presented as a repeat (``sa_req_rpt_o`` = 1) on every
   presentation after its first, and never in the cycle right after another
   request of its own VC. Rule 1 then covers every request of a VC in the
   cycle after its refusal, and rule 2 never applies.
2. A refused head is re-evaluated at each presentation and takes the request
   slot in the same order as any other ready VC. It does not hold the slot.
3. On a refusal the speculative pointer is moved back to the refused flit, and
   only if that flit lies before the pointer. Both models check that this flit
   is then the oldest of its VC, which is the flit that the RTL reloads.
4. A refused VC presents nothing until its rewound flit is due, so the
   rewound flit is chosen after the answer to the request that followed it.
   In the pipeline model a due flit then goes ahead of every flit but a head
   in its first evaluation, and due flits go in the order of their refusals.
   The pipeline model also passes when a rewound flit is due at once
   (1,545,246 states), so the delay is not needed for order.
5. The request slot goes first to a head in its first evaluation in its
   cycle 6 (after a parity retry, or passed over in its cycle 5), then to any
   other head in its first evaluation, then to a VC at its aging limit, then
   round-robin.
6. During the poisoned tails after a core reset, a VC's tail is presented
   again only after the answer to its previous presentation.
7. Flit numbers restart after a reset, since the lost flits are never sent.
   The allocator's run of refusals restarts with the emptied buffer.

The models still differ from the RTL in the following points.

- The RTL makes its pick three cycles before the request and cancels picks of
  a VC that is refused on the way. The pipeline model chooses one cycle ahead.
  A head whose pick the RTL cancels counts as evaluated but not presented, so
  it is presented again with ``sa_req_rpt_o`` = 0 and without the priority of
  a first evaluation. In the models a head is evaluated only when presented.
- The RTL chooses a head in the cycle in which its route arrives ahead of
  every other class (specification, section 2.3). The models use the order of
  reading 5, which puts a head in its cycle 6 first. The testbench case of C5
  sets up that meeting.
- The RTL serves a head in its first evaluation like a body while its VC has
  a request that a refusal could withdraw (specification, section 2.3). The
  models give every head in its first evaluation its class.
- The pipeline model chooses each rewind delay freely and leaves out the
  sequence of the retry generator. That no periodic pattern of busy cycles
  with a period of up to 3,000 cycles and a free cycle in each period holds a
  flit rests on computation over the sequence, not on the models.
- The message model keeps a rewound VC in the ordinary order, so a due flit
  never passes a VC at its aging limit there.
- In the RTL a body flit in its cycle 2 takes only a slot for which no flit
  was chosen or whose chosen flit was withdrawn (specification, section 2.3).
  The models let it take part in round-robin.
- The RTL counts the age of a VC in cycles. The models count requests, and
  the pipeline model makes at most one request per cycle.

5 Results
=========

The results below were measured with one ``make model`` (Rumur 2025.02.02, C
compiled with ``cc -O2 -mcx16``) on a shared machine with four threads, the
default. Each run found no error and proved every liveness property.

============  =========  ===========  ===============
model         states     rules fired  time, 4 threads
============  =========  ===========  ===============
``irp_msg``   2,719,404  7,881,093    55 s
``irp_pipe``  3,879,234  13,825,890   281 s
============  =========  ===========  ===============

The run time of each model is limited to 300 s. The pipeline model comes
within 20 s of that limit, so a run with fewer threads or on a busier machine
can be cut, and no run with two threads was made.

``make model-bad`` applies ``tests/cases/no_repeat_hold.sed`` to a copy of the
message model, which removes the hold of reading 1, and must see that copy
fail on a flit granted out of order. It did so after 223,039 states on four
threads.

The pipeline model reached 4,087,782 states and 264 s on four threads before
the late flag of a presented head was cleared. The flag only matters to a head
in its first evaluation, and clearing it halved the state count.

The models leave out the following.

- Route values, estimates and the choice itself. A head is ready when its
  route countdown ends, and the one-cycle-ahead steering of the selectors is
  taken to succeed for every ready head.
- Poison of data, ECC errors and hop overflow, which do not change the flow of
  slots or credits.
- Changes of ``CREDIT``, and a clear of ``CTRL.ENABLE`` in a cycle in which a
  flit is between the pins and the buffer. The pipeline model has no
  ``CTRL.ENABLE`` and gives the partner its full partition in one step.
- Body and tail flits that arrive with no open packet, which are discarded with
  their credit returned. They arise only after a core reset, which only the
  pipeline model has, and that model takes its partner to start a new packet
  after reset.
- Link flits in the two cycles before a core reset, and the APB reset.
- More than two VCs, three slots and two-flit packets, and the rewind delay
  and aging limit beyond the scaled values of section 1.

6 Counterexamples
=================

Each case below is a trace that a model gives when one decision of section 4,
or a rule of the interface datasheet, is replaced by the alternative named.
Each was produced with that one change made to the committed model, and each
committed model passes. Cases C2, C3 and C7 no longer arise with the readings
of section 4 and are kept, with their testbench cases, for the RTL. Cycles
are those of the request on ``sa_req_*``, with the answer in the next cycle.
The states to an error were counted in runs with one thread.

.. list-table:: Counterexamples and testbench cases
   :header-rows: 1
   :widths: 6 14 40 40

   * - case
     - alternative
     - trace (model, states to the error)
     - testbench case
   * - C1
     - no hold on a repeat head after a request of its VC
     - VC 0 holds single-flit packet A and head H of packet B. A is refused
       for resources and H, presented behind it, is refused by rule 1. A is
       presented again as a repeat and refused for resources, and H is
       presented as a repeat in the next cycle. Rule 1 does not cover a
       repeat, so H is granted before A (message model, 122,960 states, and
       pipeline model, 29,537 states).
     - One VC, packet A of two flits then packet B, with A's tail refused
       once and twice. Check that B's head is a repeat on every presentation
       after its first, never in the cycle right after a request of VC 0, and
       that it leaves after A's tail.
   * - C2
     - forced refusals that force again (the rule before DR2)
     - One VC holds tail T and head H of the next packet. No longer
       reachable. After its first presentation H is a repeat and
       never follows a request of its VC, so T and H can no longer be refused
       in turn, and both models pass with this alternative (2,843,712 and
       3,879,234 states). The earlier models presented H again without the
       repeat mark and refused T and H in turn without end.
     - DR2 bench run, one VC with one refusal mid-packet. Check that T is
       granted when it is next presented after the forced refusal of H.
   * - C3
     - answer of a repeat taken as a refusal after its head is granted
     - No longer reachable, because a repeat never follows a request of its
       VC and rule 2 therefore never applies. This follows from reading 1 and
       was not run again. The earlier models, which
       presented a refused head in consecutive cycles, rewound to a slot that
       had just been freed.
     - Refuse H once, grant its first repeat. Check that H leaves exactly
       once and that VC 0 presents nothing more until its next flit.
   * - C4
     - no aging
     - VC 0's head is refused and waits as a repeat. Two heads on
       VC 1 in their first evaluation are taken in the cycles in which their
       routes arrive, which leaves the round-robin pointer on VC 1. The second
       is refused, so both VCs hold a repeat, and round-robin takes VC 1 ahead
       of VC 0 at its aging limit (message model, 140,593 states).
     - Refuse VC 1's head once while VC 0 receives a single-flit packet in
       every cycle. Check that VC 1's repeat takes a slot within 16 cycles
       that no head in its first evaluation uses. In a second run a VC that
       round-robin takes first receives a body late in the wait, and the
       first slot that no new head needs must go to the aged VC.
   * - C5
     - round-robin among heads in their first evaluation
     - Head on VC 1 with a destination parity retry in cycle 0, head on VC 0
       in cycle 1. Both are ready for cycle 6. Round-robin picks VC 0, so the
       VC 1 head is requested in its cycle 7 (pipeline model, 2,452 states).
     - Destination parity error on a head on VC 1, next head on VC 0 one
       cycle later, both VCs empty. Check that the VC 1 head is requested in
       its cycle 6 and the VC 0 head in its cycle 6.
   * - C6
     - no write-through read
     - Head on VC 0 in cycle 0 is requested in cycle 5. Its tail arrives in
       cycle 4, is requested in its cycle 2 right behind the head, and is read
       in its cycle 3 from a slot that is written at the end of that cycle
       (pipeline model, 5,828 states).
     - Two-flit packet on an idle VC with the tail four cycles after the
       head, and a stream of body flits on one VC after its head is granted.
       Check the payload of every flit on ``xb_flit_o``.
   * - C7
     - rewind to the oldest ungranted flit on every refusal
     - No longer reachable. Both models check that a rewind always lands on
       the oldest flit of its VC, and the pipeline model passes with this
       alternative (3,863,412 states). The earlier models presented a
       refused flit once more after it had been presented again, and the
       first of the two presentations was granted.
     - One VC, three-flit packets, with refusals in alternate cycles. Check
       that no flit is requested again after its grant.
   * - C8
     - requests stop one cycle before a core reset
     - A request in the cycle before the stop is granted in the last cycle
       before reset, and its flit would leave in the first reset cycle
       (pipeline model, 2,656 states).
     - DR7 bench run. Assert ``rst_n`` while the allocator grants every
       request. Check that every granted flit is on ``xb_*``.
   * - C9
     - a poisoned tail presented again before its answer
     - After a core reset with one open packet, its poisoned tail is presented
       in two cycles in a row and both are granted, so a tail reaches a
       packet that the first tail closed (pipeline model, 70,312 states).
     - DR7 bench run with open packets on two VCs and the allocator granting
       every request. Check exactly one poisoned tail per open packet.
   * - C10
     - ``lnk_rdy_o`` rises with a slot still held
     - A flit of VC 0 is stored and ``CTRL.ENABLE`` is cleared before it
       leaves. ``lnk_rdy_o`` rises again with the flit still in its slot and
       the full partition is returned, so the partner and the buffer hold
       three credits of VC 0 against a partition of two (message model, 105
       states).
     - Clear ``CTRL.ENABLE`` while VC 0 holds flits that the allocator
       refuses, set it again, then release them. Check that ``lnk_rdy_o``
       rises only after every slot is free and that the credits returned
       then sum to the partition.
