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
buffer and the switch allocator before the RTL is written. ``model/irp_msg.m``
works at message level. Its link partner, port, allocator and crossbar side are
separate rule sets that exchange messages in any interleaving, and a message
that its receiver does not expect in its current state is an error.
``model/irp_pipe.m`` steps the buffer and request pipeline of the port one core
cycle per rule, with every table of the buffer manager. Both are checked
exhaustively by Rumur. The interface rules that they hold to are those of
doc/interface.rst, sections 3, 5, 6 and 7.

Both models run at the smallest size at which requests collide, with two VCs
sharing three slots. Their sizes are listed below.

=====================  ============  =======================================
parameter              value         reason
=====================  ============  =======================================
VCs                    2             two VCs contend for the request slot
slots                  3             shared pool, one spare beyond a VC
credits                2 and 1       VC 0 can hold a speculative next flit
packet length          1 or 2 flits  head after tail on one VC
flit numbers           modulo 3      two flits of a VC in flight at most
resource refusals      2 (message),  longest run per VC that the allocator
                       3 (pipeline)  may give (section 5)
aging limit            2             scaled down from 16 cycles
=====================  ============  =======================================

Idle fields (empty slots, unused channel and register entries, list pointers
of an empty VC) are undefined, so that states differ only in live data.

2 Message model
===============

2.1 Structure
-------------

The messages and the state of each side are listed below.

=================  ===================================  ==========================
side               state                                sends
=================  ===================================  ==========================
link partner       credit counter and next flit per VC  flit on the link channel
port               slot pool, VC queue, speculative     request (VC, repeat),
                   position, repeat flag, aging count   credit return per VC
allocator          outcome of the last answer, run of   grant or no grant
                   resource refusals per VC
crossbar side      next expected flit and open packet   none
                   per VC
=================  ===================================  ==========================

The port may send a request while one is unanswered, and at most two are
unanswered. A request sent while the previous one is unanswered falls in the
next cycle in the real pipeline, so the allocator applies rules 1 and 2 of
doc/interface.rst section 6.2 to it. A request sent after the port has taken
the previous answer is at least two cycles later, and neither rule applies.
The port may take any free slot, which covers every order of the free list.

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
                                 partition
unexpected messages              error on a flit without credit, a credit
                                 above the partition, a grant of a cancelled
                                 repeat, a grant of a flit that is not the
                                 oldest of its VC, a refusal of a flit not in
                                 its queue
deadlock freedom                 Rumur liveness, a drained port is reachable
                                 from every state, and no state is stuck
starvation freedom               bounded progress counters as errors (below)
===============================  ============================================

Rumur's liveness only proves that a drained state is reachable, so starvation
is checked with two bounded counters. A ready VC that another VC passes over
counts one, and it must be presented when the count reaches the aging limit.
A VC counts each answer without a grant, except the discarded answer of a
cancelled repeat, and must be granted before the count passes 4. The bound of 4
is derived from the allocator's run of at most 2 resource refusals, each of
which can be followed by one forced refusal. Together the counters bound the
number of requests before a ready VC is granted.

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
slot metadata             next slot, head, tail, route countdown, late flag
VC lists                  first, last, count, speculative pointer, repeat
                          flag, passed flag, aging count
request registers         request of this cycle and of the previous cycle,
                          with its cancelled flag
crossbar register         granted flit and its slot
credit register           credit on ``lnk_crd_o`` in this cycle
open-packet records       per input VC, head sent and tail not
reset sequencer           run, stop or tails, and the stop count
========================  ==================================================

The cycles below are counted from the cycle in which a flit is on the link
pins (cycle 0), as in doc/interface.rst section 6.3.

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
t+2    granted flit on the crossbar register, slot freed at the end
t+3    credit on ``lnk_crd_o``, counted by the partner at the end
=====  ====================================================================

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

At this size the aging rule never takes the slot of a head whose latency is
tracked, so the head bound is checked in every state with no exception for
contention.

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

The models take the following readings where doc/interface.rst leaves a
choice. Each reading is the one that passed, and the case that rules out the
alternative is listed in section 6.

1. A head is presented as a repeat (``sa_req_rpt_o`` = 1) only after it has
   been refused as the oldest flit of its VC. A head refused while an earlier
   flit of its VC was still ungranted is presented again with
   ``sa_req_rpt_o`` = 0.
2. A refused head that waits is eligible for the request slot in every cycle
   and is re-evaluated each time, but it takes the slot by round-robin like
   other VCs. It does not hold the slot.
3. On a refusal the speculative pointer is moved back to the refused flit, and
   only if that flit lies before the pointer. The answer to a request that the
   port has already moved back past changes nothing.
4. When a head is granted while a repeat of it is already on the pins, the
   port marks that repeat cancelled and discards its answer, which rule 2 makes
   a no-grant.
5. The request slot goes first to a VC at its aging limit, then to a head in
   its cycle 6 (after a parity retry, or passed over in its cycle 5), then to a
   head in its first evaluation, then round-robin.
6. During the poisoned tails after a core reset, a VC's tail is presented
   again only after the answer to its previous presentation.
7. Flit numbers restart after a reset, since the lost flits are never sent.
   The allocator's run of refusals restarts with the emptied buffer.

The RTL differs from two of these readings, and the models have not been
run with the RTL's choices:

- It marks every presentation of a head after its first as a repeat, and never
  presents such a head in the cycle right after another request of its VC
  (Mistle-IRP interface datasheet, section 6.2). The reorder of case C1 then
  cannot arise, because the head is never the request that rule 1 would force.
- It gives the slot to heads in their first evaluation ahead of a VC at its
  aging limit (reading 5 puts the aged VC first). The latency bound of section
  6.3 holds either way, and aging then serves a VC only in a cycle that no new
  head needs.

5 Results
=========

The results below were measured in two runs of ``make model`` (Rumur
2025.02.02, two threads, C compiled with ``cc -O2 -mcx16``) on a shared
machine, with no error and every liveness property proved. The run time of
each model is limited to 300 s.

==============  ===========  ============  ===========
model           states       rules fired   run time
==============  ===========  ============  ===========
``irp_msg``     1,641,924    4,516,389     42 to 50 s
``irp_pipe``    2,305,125    8,245,440     196 to 242 s
==============  ===========  ============  ===========

The pipeline model was first run with at most 2 resource refusals in a row
(1,684,260 states without reset). At that bound it cannot reach the reorder of
case C1, which needs a tail refused three times while the next head arrives
and is routed, so the bound is 3.

The models leave out the following.

- Route values, estimates and the choice itself. A head is ready when its
  route countdown ends, and the one-cycle-ahead steering of the selectors is
  taken to succeed for every ready head.
- Poison of data, ECC errors and hop overflow, which do not change the flow of
  slots or credits.
- Credit initialisation after ``CTRL.ENABLE``, modelled as one step that gives
  the partner its full partition, and changes of ``CREDIT``.
- Link flits in the two cycles before a core reset, and the APB reset.
- More than two VCs, three slots and two-flit packets. The aging limit of 16
  cycles is scaled to 2 requests or cycles.

6 Counterexamples
=================

Each case below is a trace that a model gives when one decision of section 4,
or a rule of doc/interface.rst, is replaced by the alternative named. Each
was produced with that one change made to the committed model, and each
committed model passes. Cycles are those of the request on ``sa_req_*``, with
the answer in the next cycle.

.. list-table:: Counterexamples and testbench cases
   :header-rows: 1
   :widths: 6 14 40 40

   * - case
     - alternative
     - trace (model, states to the error)
     - testbench case
   * - C1
     - repeat flag for any head presented before
     - VC 0 holds tail T of packet A and head H of packet B. T is refused for
       resources in cycle t+1, H (cycle t+1) is refused by rule 1, T is
       presented again in cycle t+2 and refused for resources, and H is
       presented in cycle t+3 as a repeat. Rule 1 does not cover a repeat, so
       H is granted before T (both models, 182,938 and 424,297 states).
     - One VC, packet A of two flits then packet B. The allocator model
       refuses T twice with H between. Check that H's second presentation has
       ``sa_req_rpt_o`` = 0 and that H leaves after T.
   * - C2
     - forced refusals that force again (the rule before DR2)
     - One VC with T and H of the next packet. T is refused for resources, H
       is refused by rule 1, T is refused by rule because H was refused, and
       so on without end (both models, 113,995 and 248,236 states).
     - DR2 bench run, one VC with one refusal mid-packet. Check that T is
       granted when it is next presented after the forced refusal of H.
   * - C3
     - answer of a repeat taken as a refusal after its head is granted
     - Single-flit packet H on VC 0 is refused, then presented as a repeat in
       cycles t and t+1. The cycle t repeat is granted, rule 2 ignores the
       cycle t+1 repeat, and the port rewinds to the slot that has just been
       freed (both models, 1,680 and 1,487 states).
     - Refuse H once, grant its first repeat. Check that H leaves exactly
       once and that VC 0 presents nothing more until its next flit.
   * - C4
     - no aging
     - VC 1 holds head H, refused once and now a repeat. VC 0 receives
       single-flit packets whose heads are each in their first evaluation
       and take the slot ahead of H, so H is passed over at the aging limit
       (message model, 112,557 states).
     - Refuse VC 1's head once, then send single-flit packets on VC 0 every
       cycle, all granted. Check that VC 1's repeat is presented within 16
       cycles of its refusal.
   * - C5
     - round-robin among heads in their first evaluation
     - Head on VC 1 with a destination parity retry in cycle 0, head on VC 0
       in cycle 1. Both are ready for cycle 6. Round-robin picks VC 0, so the
       VC 1 head is requested in its cycle 7 (pipeline model, 348 states).
     - Destination parity error on a head on VC 1, next head on VC 0 one
       cycle later, both VCs empty. Check that the VC 1 head is requested in
       its cycle 6 and the VC 0 head in its cycle 6.
   * - C6
     - no write-through read
     - Head on VC 0 in cycle 0 is requested in cycle 5. Its tail arrives in
       cycle 4, is requested in its cycle 2 behind the head, and is read in
       its cycle 3 from a slot written at the end of that cycle (pipeline
       model, 4,918 states).
     - Two-flit packet on an idle VC with the tail four cycles after the
       head, and a stream of body flits on one VC after its head is granted.
       Check the payload of every flit on ``xb_flit_o``.
   * - C7
     - rewind to the oldest ungranted flit
     - A flit that has been refused and already presented again is presented
       once more when the answer to a later flit of its VC is a refusal, and
       the first of the two presentations is granted (pipeline model, 50,153
       states).
     - One VC, three flits, with refusals in alternate cycles. Check that no
       flit is requested again after its grant.
   * - C8
     - requests stop one cycle before a core reset
     - A request in the cycle before the stop is granted in the last cycle
       before reset, and its flit would leave in the first reset cycle
       (pipeline model, 189 states).
     - DR7 bench run. Assert ``rst_n`` while the allocator grants every
       request. Check that every granted flit is on ``xb_*``.
   * - C9
     - a poisoned tail presented again before its answer
     - After a core reset with one open packet, its poisoned tail is presented
       in two cycles in a row and both are granted, so a tail reaches a
       packet that the first tail closed (pipeline model, 28,802 states).
     - DR7 bench run with open packets on two VCs and the allocator granting
       every request. Check exactly one poisoned tail per open packet.
