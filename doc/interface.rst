.. ============================================================================
.. interface.rst
.. Mistle-IRP ports, registers and ordering rules
.. ============================================================================

==============================
Mistle-IRP interface datasheet
==============================

1 Overview
==========

Mistle-IRP is the input port of one switch port. It takes one 512-bit flit per
cycle from the link, buffers it, routes each head adaptively, requests the
switch allocator and sends each granted flit to the crossbar. All ports except
APB run on ``clk`` (1000 ps). APB runs on ``pclk``, at 5000 ps or any longer
period and at any phase to ``clk``.

Cycle numbers in this document count ``clk`` rising edges. A signal "in cycle
t" is driven after edge t and sampled at edge t+1.

2 Ports
=======

2.1 Port list
-------------

The ports of the top module ``irp`` are listed below, grouped by edge of the
block.

============================  =====  ====  ===========================================
port                          dir    edge  function
============================  =====  ====  ===========================================
``clk``                       in     S     core clock
``rst_n``                     in     S     core reset, active low, asynchronous assert
``lnk_valid_i``               in     W     flit valid
``lnk_flit_i[511:0]``         in     W     flit payload
``lnk_side_i[15:0]``          in     W     flit sideband (section 2.2)
``lnk_crd_o[7:0]``            out    W     credit return, one credit per set bit, per input VC
``lnk_rdy_o``                 out    W     port ready; credits are valid only while high
``est_i[767:0]``              in     N     output queue estimates (section 2.4)
``sa_req_valid_o``            out    E     request valid
``sa_req_port_o[5:0]``        out    E     requested output port
``sa_req_vc_o[2:0]``          out    E     requested output VC
``sa_req_ivc_o[2:0]``         out    E     input VC of the flit
``sa_req_head_o``             out    E     flit is a head
``sa_req_tail_o``             out    E     flit is a tail
``sa_req_rpt_o``              out    E     repeat of a head already presented
``sa_gnt_i``                  in     E     grant of the previous cycle's request
``xb_valid_o``                out    E     crossbar flit valid
``xb_flit_o[511:0]``          out    E     crossbar flit payload
``xb_side_o[15:0]``           out    E     crossbar sideband (section 2.2)
``pclk``                      in     S     APB clock
``presetn``                   in     S     APB reset, active low, asynchronous assert
``apb_psel_i``                in     S     APB select
``apb_penable_i``             in     S     APB enable
``apb_pwrite_i``              in     S     APB write
``apb_paddr_i[11:0]``         in     S     APB byte address
``apb_pwdata_i[31:0]``        in     S     APB write data
``apb_prdata_o[31:0]``        out    S     APB read data
``apb_pready_o``              out    S     APB ready
``apb_pslverr_o``             out    S     APB error
``scan_en``                   in     S     scan shift enable
``scan_mode``                 in     S     scan test mode (bypasses reset synchronizers)
``scan_in[15:0]``             in     S     scan chain inputs
``scan_out[15:0]``            out    S     scan chain outputs
============================  =====  ====  ===========================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. The RTL
drives ``scan_out`` low; the chains are stitched in the layout.

2.2 Sideband
------------

The sideband fields are the same on ``lnk_side_i`` and ``xb_side_o``.

=========  ========  ================================================
bits       field     meaning
=========  ========  ================================================
[2:0]      VC        virtual channel, ``4*class + hop``
[3]        class     traffic class
[4]        head      first flit of a packet
[5]        tail      last flit of a packet (a single-flit packet has both)
[6]        poison    flit data must not be used
[15:7]     reserved  driven 0 on ``xb_side_o``, ignored on ``lnk_side_i``
=========  ========  ================================================

The hop index of a VC is ``VC[1:0]``. On ``xb_side_o``, VC is the output VC of
the request (``sa_req_vc_o``) and class is its bit 2.

2.3 Head flit fields
--------------------

A head flit carries its route in the low bits of the payload. The port reads
them from ``lnk_flit_i`` and rewrites them on ``xb_flit_o`` as section 4.6
states. Bits [511:32] pass unchanged.

=========  ==============  ===================================================
bits       field           meaning
=========  ==============  ===================================================
[8:0]      DEST            destination switch
[14:9]     DEST_PORT       terminal port at the destination switch
[23:15]    INTER           intermediate switch
[24]       PHASE           0 toward the intermediate, 1 toward the destination
[30:25]    LA_PORT         output port at the next switch (lookahead)
[31]       LA_VALID        LA_PORT is valid
=========  ==============  ===================================================

2.4 Estimate bus
----------------

``est_i`` carries a 6-bit queue estimate for each output port ``o`` (0 to 63)
and class ``c`` (0 or 1) in bits ``[(2*o + c)*6 +: 6]``. It is sampled every
cycle and may change every cycle.

3 Link receive and credits
==========================

3.1 Transfer
------------

A flit is transferred in every cycle in which ``lnk_valid_i`` is 1 and
``lnk_rdy_o`` is 1. While ``lnk_rdy_o`` is 0, ``lnk_valid_i`` is ignored and
nothing is counted. The link partner must keep flits of one packet on one VC
and must not interleave two packets on the same VC.

3.2 Credits
-----------

Each input VC ``v`` owns ``CREDIT[v]`` of the 128 buffer slots (section 5).
The port keeps, for each VC, the number of credits that the link partner holds.
A transferred flit on VC ``v`` takes one of them, and a credit returned on
``lnk_crd_o`` in cycle c counts for a flit on the pins from cycle c+1. A flit
that arrives on a VC whose count is 0 is dropped, whether or not a packet is
open on that VC. It is not stored and returns no credit, DROPS is incremented
and STATUS.DROP is set.

While ``CTRL.ENABLE`` is 0, ``lnk_rdy_o`` is 0, the partner's count is taken as
0 and no credit is returned. Flits already buffered still leave, without a
credit, and each VC keeps the route of its open packet. ``lnk_rdy_o`` rises two
cycles after the last buffered flit is on ``xb_*`` when the core already sees
ENABLE at 1, and otherwise in the cycle after the core sees ENABLE at 1 with
the buffer empty. It rises later if a core reset is still sending poisoned
tails (section 7.2). From the next cycle the port returns, on
``lnk_crd_o[v]``, one credit per cycle until the partner holds ``CREDIT[v]``.
After that one credit is returned for each slot of ``v`` that is freed, in the
cycle after the flit leaves on ``xb_*`` or later, and for each discarded flit
(section 3.3). The partner resets its credit counters while ``lnk_rdy_o`` is 0
and never holds more than ``CREDIT[v]`` credits of VC ``v``.

3.3 Packets
-----------

For each VC the port records whether a packet is open: from an accepted head
that is not a tail up to the tail of that packet. A body or tail flit that is
transferred on a VC with no open packet is discarded. It is not stored or
sent, ``DISCARDS`` is incremented and its credit is returned. A head that is
dropped for lack of credit opens no packet. A core reset clears the records
(section 7.2), clearing ENABLE does not.

4 Routing
=========

4.1 Route table
---------------

The table holds one 64-bit entry for each of the 512 switches. Entry ``s`` is
bits ``[64*s[0]+63 : 64*s[0]]`` of 128-bit word ``s[8:1]``, so entry ``2w`` is
staged in TBL_DATA0 and TBL_DATA1 of a write of word ``w``. Three identical
copies are kept
(one for the destination and one for each random intermediate), and every
table write goes to all of them.

=========  ==========  =================================================
bits       field       meaning
=========  ==========  =================================================
[5:0]      P0_PORT     path 0, output port at this switch
[11:6]     P0_NEXT     path 0, output port at the next switch
[17:12]    P1_PORT     path 1, output port at this switch
[23:18]    P1_NEXT     path 1, output port at the next switch
[25:24]    HOPS        hops to the switch: 1 or 2; 0 marks an unused entry
[62:26]    reserved    written as 0
[63]       PARITY      even parity: the XOR of all 64 bits is 0
=========  ==========  =================================================

An entry whose 64 bits have odd parity is a parity error. An entry with
HOPS = 0 or 3 gives no candidate.

4.2 Target
----------

At a network-facing port (``CTRL.TERMINAL`` = 0) a head in PHASE 0 whose INTER
equals ``SWITCH.OWN`` turns to PHASE 1. The target is INTER in PHASE 0 and DEST
in PHASE 1. At a terminal-facing port (``CTRL.TERMINAL`` = 1) the incoming
INTER and PHASE are ignored and the target is DEST. A head whose target equals
``SWITCH.OWN`` ejects: it goes to output port DEST_PORT with no choice. An
ejecting head reads no table entry, so it is never retried and counts nothing
in PARITY or NO_ROUTE.

4.3 Candidates
--------------

For a head that does not eject, the destination copy reads the target's entry.
If it has a parity error, the
entry is read once more from copy 1. If the second read also fails, or the
entry has no candidate, the head is sent to ``ERRPORT.PORT`` (section 4.7).

The entry gives two minimal candidates, path 0 and path 1, each of weight
``est[port][class] * HOPS``.

Non-minimal candidates are offered only when ``CTRL.TERMINAL`` = 1,
``CTRL.ADAPTIVE`` = 1 and the head does not eject. Generator ``i`` (0 to
``N_INT``-1) is a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11 (feedback
``r[15]^r[13]^r[12]^r[10]`` shifted into bit 0), advanced every cycle, and
copy ``i``+1 is read every cycle at switch ``R = r[8:0]``. A head takes the
intermediate reads of one cycle between its arrival and its first request,
which cycle is not specified, and keeps them until it is granted. An
intermediate ``R`` gives a candidate only if ``R`` is
below ``SWITCH.COUNT``, differs from ``SWITCH.OWN`` and from DEST, and its entry
has HOPS 1 or 2 and correct parity. Its port is the entry's P0_PORT and its
weight is ``est[P0_PORT][class] * (HOPS + 2)``.

4.4 Choice
----------

Among the valid candidates the smallest weight wins. Weights are compared in a
tree: path 0 against path 1, the non-minimal candidates against each other
(lower generator index first), then the two winners. At each node a tie goes to
the lower port number, and with equal ports to the first operand (path 0, the
lower generator, the minimal winner). A request in cycle t, first or repeated,
is weighted by ``est_i`` of cycle t-3, and a waiting head is re-evaluated every
cycle until it is granted. Revision A1 changes the final node and drops the
non-minimal candidates of a direct neighbour (section 9.1).

4.5 Output VC
-------------

The output VC is ``4*class + hop``. At a terminal-facing port hop is 0. At a
network-facing port hop is the input VC's hop plus one, except for an ejecting
head, which keeps the input VC's hop. A head on hop 3 at a network-facing port
that does not eject would need hop 4. It goes to ``ERRPORT.PORT`` instead, with
poison set; HOP_ERR is incremented and STATUS.HOP is set. A head sent to the
error port, for any reason, takes the hop of an ejecting head: the input VC's
hop at a network-facing port and 0 at a terminal-facing port.
``ERRPORT.PORT`` must therefore name a terminal-facing output. Body flits use
the route of their head.

4.6 Head rewrite
----------------

A head leaves on ``xb_flit_o`` with these fields rewritten. All other bits,
and every bit of a body flit, pass unchanged.

=====================  =======================================================
choice                 rewrite
=====================  =======================================================
minimal                PHASE as resolved (1 at a terminal-facing port, where
                       INTER is also set to DEST); LA_PORT is the chosen
                       path's next port, LA_VALID = 1 if HOPS is 2
non-minimal            INTER = R, PHASE = 0, LA_PORT = the entry's P0_NEXT,
                       LA_VALID = 1 if the entry's HOPS is 2
eject or error port    PHASE as resolved, LA_PORT = 0, LA_VALID = 0
=====================  =======================================================

4.7 Errors on the route
-----------------------

A head goes to the error port after a second parity failure of its
destination entry, when its destination entry has correct parity and HOPS of
0 or 3 (no route; NO_ROUTE is incremented, and no candidate is offered,
non-minimal ones included), and on hop overflow (section 4.5). It and each
later flit of its packet carry poison.

A flit received with poison set on ``lnk_side_i`` leaves with poison set on
``xb_side_o``, whether it was buffered, written through or bypassed, and
whatever the ECC check of its slot finds.

5 Buffer
========

The buffer has 128 slots of 512 bits, shared by the eight input VCs and
partitioned by ``CREDIT``. Each slot is stored as eight SEC-DED (72,64) words.
A single-bit error in a word is corrected; the flit is sent with the corrected
data, and ECC_CORR is incremented once for the flit. A double-bit error in any
word sends the flit with poison set; ECC_UNCORR is incremented once for the
flit and STATUS.ECC_UNCORR is set. A flit with both kinds counts only as
uncorrectable. Only flits sent on ``xb_*`` are counted, not speculative reads
that are refused.

6 Switch allocator and crossbar
===============================

6.1 Requests
------------

In each cycle the port presents at most one request, for one flit. Heads
request the output port and VC that section 4 gives. Body flits repeat the port
and VC of their packet's head. ``sa_gnt_i`` in cycle t+1 answers the request of
cycle t, and is ignored when there was none. A granted flit is on ``xb_*`` in
cycle t+2 with ``xb_valid_o`` = 1. Flits of one input VC leave in the order in
which they arrived, each exactly once.

The port may present the next flit of a VC before the grant of that VC's
previous request is known. If the previous request is refused, the port
presents the refused flit again later, and the later flits follow it in order.

6.2 Allocator rules
-------------------

The allocator must follow two rules.

1. After refusing a request of input VC ``v`` for lack of resources, it also
   refuses ``v``'s request of the next cycle unless ``sa_req_rpt_o`` is 1. A
   refusal forced by this rule forces nothing further.
2. A request with ``sa_req_rpt_o`` = 1 presents a head that was already
   presented. The allocator ignores it (no grant) in the cycle in which it
   grants ``v``'s previous request.

A head is marked repeat (``sa_req_rpt_o`` = 1) on every presentation after its
first. The port never presents such a head in the cycle right after another
request of the same VC, so the exemption of rule 1 can never let a head pass an
earlier flit of its VC that was refused. A refused head is re-evaluated at each
presentation until it is granted.

A refusal rewinds the VC to the refused flit. When the request of input VC
``v`` in cycle t is refused, the flit is due again in cycle t + 7 + b, where b
is bit 0 of the retry generator of ``v`` at the refusal, and other VCs may use
the cycles between. Each VC has its own retry generator, a 16-bit Fibonacci
LFSR with polynomial x^16 + x^14 + x^13 + x^11 + 1 (next state
``{s[14:0], s[15]^s[13]^s[12]^s[10]}``) and seed 0xACE1. It is loaded with the
seed at a core reset and at each grant of a request of the VC, and it steps
once at each refusal that rewinds the VC. The refusal of the next request of
the VC under rule 1 rewinds nothing and does not step it. Every busy pattern
of the allocator with a period of 2 to 3,000 cycles that leaves a cycle of
each period free lets the flit through. A pattern of a far longer period can
still hold it, since the generator repeats after 65,535 refusals.

The port keeps these rules of its own:

- On a refusal it rewinds the VC to the refused flit and no further, and it
  never presents a flit again once that flit has been granted.
- An answer to a repeat that rule 2 ignored is discarded, because its head has
  already been granted.
- A poisoned tail of section 7.2 is presented again only after the answer to
  its previous presentation.

The flit of the request slot of cycle t is chosen in cycle t-3, from the flits
ready then. A head is in its first evaluation until it is first chosen. The
choice goes to the first of these that has a flit ready:

1. a head at the front of its VC in its cycle 2, or in its cycle 3 when the
   head that arrived one cycle before it was retried or deferred (section 6.3),
2. a head in its first evaluation that was in class 2 or 3 in the cycle before
   and was not chosen,
3. any other head in its first evaluation,
4. a rewound flit in or after its due cycle, the earliest refusal first,
5. a VC that has waited 16 cycles or more,
6. the other ready VCs.

Within classes 2, 3, 5 and 6 the VCs go in round-robin order, from the VC after
the last one chosen in classes 2 to 6.

A head in its first evaluation whose VC has an earlier flit requested in cycle
t-4, t-3 or t-2 is served like a body, because a refusal of that flit would
withdraw the head. It is chosen in classes 5 and 6, and in class 1 only when no
other VC has a flit ready, so a single VC loses no cycle. A new head (section
6.3) is never served like a body.

The request of cycle t carries the flit chosen for it. When no flit was chosen,
or a refusal has withdrawn the chosen flit, the slot goes to a body flit in its
cycle 2 (section 6.3) if there is one. A slot for which a flit was chosen is
left empty in two cases, unless such a body flit fills it:

- the slot of cycle 5 of a head of class 1 whose own destination read is
  retried. The head is chosen in its cycle 2, before the parity check, and
  then takes the slot of cycle 6, for which nothing else is chosen.
- up to three slots after a refusal. When the request of VC ``v`` in cycle r
  is refused, the flits of ``v`` chosen for cycles r+2 to r+4 are withdrawn.

A link that sends a new head on an empty VC in every cycle can hold a waiting
VC off for as long as it does so.

6.3 Head latency
----------------

A head that arrives on a VC with no flit waiting (every earlier flit of that VC
already granted) is first presented in cycle 5, or in cycle 6 when its own
destination read is retried or when the head that arrived one cycle before it,
on any VC, was retried or deferred, even if that head is not presented then and
the new head's cycle 5 goes to a body. It is never first presented later than
cycle 6. A body flit that arrives on an empty VC whose head is already granted
is presented in its cycle 2, unless another flit, chosen by the order of
section 6.2, is requested in that cycle, in which case it is presented from the
buffer in a later cycle.

7 Resets
========

7.1 APB reset
-------------

``presetn`` resets the APB slave and, through a synchronizer, the core half of
the handshake. An access in progress is abandoned. A write abandoned by
``presetn`` either acts whole or not at all, so a TBL_CMD write then writes
every copy or none. A table write that the core has already started completes.
Registers, counters, the table and traffic are not affected. After ``presetn``
rises, ``apb_pready_o`` stays 0 in the first access until the core half is
idle; that access then completes normally.

7.2 Core reset
--------------

Requests stop two cycles before the core enters reset, so every granted flit
still leaves. A core reset alone returns every register and counter to its
reset value, empties the buffer, the lists, the credit counts and the packet
records of section 3.3, and keeps the route table. A table write whose APB
reply was normal completes in every copy through a core reset alone. Packets
whose head has left on ``xb_*`` and whose tail has not are recorded per input
VC. After a core reset alone the port sends, for each such packet, one tail
flit with poison set, zero payload and the recorded output port and VC,
through the allocator, before ``lnk_rdy_o`` can rise. A link partner that was
not reset may send the rest of a packet that the core reset cut once credits
return. Those flits find no open packet and are discarded (section 3.3).

The records of these packets are cleared only when ``rst_n`` and ``presetn``
are both seen low at the same ``clk`` rising edge. Each pin enters ``clk``
through its own two-stage synchronizer of equal depth, so pins that are never
low together never clear the records, unless one rises and the other falls
within the sampling window of one edge. The records are cleared when
``rst_n`` and ``presetn`` are low together for at least two ``clk`` cycles,
and a shorter overlap may or may not clear them. A table write that has not reached every copy when
both are seen low is cancelled, and the copies can then differ in that word
until it is written again.

While the core is in reset, ``lnk_rdy_o``, ``lnk_crd_o``, ``sa_req_valid_o`` and
``xb_valid_o`` are 0, and an APB access completes in its first enable cycle
with ``apb_pslverr_o`` = 1 and ``apb_prdata_o`` = 0.

An APB access that began while the core was out of reset also completes when
``rst_n`` falls during it. If ``rst_n`` falls after the ``pclk`` rising edge
that ends the setup phase, the access completes normally, with its read data
and ``apb_pslverr_o`` as section 8 gives. If ``rst_n`` falls one ``clk`` cycle
or more before that edge, the access completes with ``apb_pslverr_o`` = 1 and
``apb_prdata_o`` = 0. Within that one cycle either reply can occur. The normal
reply is certain only when at least two idle ``pclk`` cycles precede the setup
phase. A back-to-back access, and the first access after ``presetn`` rises,
can reach the core later and may then end with the error reply.

8 Registers
===========

8.1 Access
----------

Registers are 32 bits wide at word addresses (``apb_paddr_i[1:0]`` is ignored).
Every access takes several ``pclk`` cycles with ``apb_pready_o`` low while it
crosses into the core. A read of an unmapped address returns 0 with
``apb_pslverr_o`` = 1, and a write to it changes nothing and also returns
``apb_pslverr_o`` = 1. A write to ID, or to SEEDi with i not below ``N_INT``,
changes nothing and returns ``apb_pslverr_o`` = 0.

8.2 Register map
----------------

The map is listed below. Unlisted bits read 0 and ignore writes.

=======  ==========  ======  ============  =================================================
offset   name        access  reset         fields
=======  ==========  ======  ============  =================================================
0x000    CTRL        RW      0x0000_0002   [0] ENABLE, [1] ADAPTIVE, [2] TERMINAL
0x004    SWITCH      RW      0x0200_0000   [8:0] OWN, [25:16] COUNT (1 to 512)
0x008    ERRPORT     RW      0x0000_0000   [5:0] PORT, a terminal-facing output
0x010    CREDIT0     RW      0x1010_1010   credits of VC 0 to 3, 8 bits each, VC 0 in [7:0]
0x014    CREDIT1     RW      0x1010_1010   credits of VC 4 to 7, 8 bits each, VC 4 in [7:0]
0x020    SEED0       RW      0x0000_ACE1   [15:0] seed of generator 0
0x024    SEED1       RW      0x0000_5EED   [15:0] seed of generator 1
0x028    SEED2       RW      0x0000_BEEF   [15:0] seed of generator 2
0x030    TBL_INDEX   RW      0x0000_0000   [7:0] table word index
0x034    TBL_DATA0   RW      0x0000_0000   staged word bits [31:0]
0x038    TBL_DATA1   RW      0x0000_0000   staged word bits [63:32]
0x03C    TBL_DATA2   RW      0x0000_0000   staged word bits [95:64]
0x040    TBL_DATA3   RW      0x0000_0000   staged word bits [127:96]
0x044    TBL_CMD     RW      0x0000_0000   write [0] = 1: start a table write; read [0]: BUSY
0x050    STATUS      RW1C    0x0000_0000   [0] DROP, [1] ECC_UNCORR, [2] HOP, [3] reserved (0)
                                           in A0 and PARITY in A1 (section 9.2),
                                           [8] TBL_BUSY (RO), [9] READY (RO, ``lnk_rdy_o``)
0x080    FLITS_IN    RC      0             flits stored
0x084    FLITS_OUT   RC      0             flits sent on ``xb_*``
0x088    HEADS       RC      0             heads sent on ``xb_*``
0x08C    NONMIN      RC      0             heads sent on a non-minimal choice
0x090    ECC_CORR    RC      0             flits sent with a corrected word
0x094    ECC_UNCORR  RC      0             flits sent with an uncorrectable word
0x098    PARITY      RC      0             route table parity errors (section 8.3)
0x09C    DROPS       RC      0             flits dropped for lack of credit
0x0A0    HOP_ERR     RC      0             heads sent to the error port on hop overflow
0x0A4    NO_ROUTE    RC      0             heads whose destination entry has HOPS 0 or 3
0x0A8    DISCARDS    RC      0             body and tail flits with no open packet (3.3)
0x0FC    ID          RO      0x4952_50nn   [3:0] ``N_INT``
=======  ==========  ======  ============  =================================================

RC counters are 32 bits, wrap at 2^32 and are cleared by a write of any value.
A read does not clear a counter.

8.3 Register rules
------------------

- CREDIT0 and CREDIT1 can be written only while ``CTRL.ENABLE`` is 0 and only
  if the eight fields then sum to 128 or less. Otherwise the write returns
  ``apb_pslverr_o`` = 1 and changes nothing.
- A write of SEEDi loads generator i in the core. A seed of 0 holds the
  generator at 0. SEEDi for i not below ``N_INT`` reads 0.
- A write of TBL_CMD with [0] = 1 copies TBL_INDEX and TBL_DATA0 to 3 and
  writes that word to every copy. BUSY is 1 until every copy is written. Such
  a write while BUSY is 1 returns ``apb_pslverr_o`` = 1 and is ignored. The
  staging registers may be written while BUSY is 1.
- PARITY counts each failed read of a destination entry (a retried head that
  fails twice counts 2), and each failed intermediate entry that a head which
  is offered non-minimal candidates (section 4.3) and whose destination entry
  gives a route takes at its first evaluation. In A1 this includes a direct
  neighbour (section 9.1).
- STATUS bits [2:0], and bit 3 in A1, are sticky and cleared by writing 1.
  Writing 0 leaves them.

8.4 Outcomes of meeting requests
--------------------------------

Where two requests meet on one register or resource in one core cycle, the
outcome is the one listed below.

=================================================  ===========================================
meeting requests                                   outcome
=================================================  ===========================================
counter increment and APB clear of that counter    cleared to 0; the increment is lost
counter increment and APB read of that counter     the read returns the value before the increment
sticky STATUS bit set and written 1 to clear       stays 1
table write and a lookup of the same word          the lookup returns the old or the new word,
                                                   each a whole entry; which one is not specified
grant in the cycle in which the core enters reset  cannot occur: requests stop two cycles earlier
ENABLE set while credits of a core reset's         ``lnk_rdy_o`` rises after the poisoned tails
poisoned tails are pending                         have left; credits follow
=================================================  ===========================================

A head in the port while ``CTRL.ADAPTIVE``, ``CTRL.TERMINAL``, SWITCH or
ERRPORT changes may use the old or the new value at each step (target and eject
at arrival, choice and error port at each presentation). These registers should
be changed only while no head is in the port.

Because an access crosses clock domains, the core cycle at which an APB read
samples a counter lies between the access's setup phase and its completion.

9 Revision A1
=============

Revision A1 is a metal-only respin of A0. It changes the choice of section
4.4 and adds one status bit. Ports, timing and every other register are as in
A0, and ``ID`` reads the same in both revisions.

9.1 Choice
----------

In A1 a tie at the final node, between the minimal winner and the non-minimal
winner, goes to the minimal winner whatever their ports. The two other nodes
keep the rule of section 4.4. A head whose destination entry has HOPS = 1, a
direct neighbour, takes no non-minimal candidate. It still takes the
intermediate reads at its first evaluation, so a failed intermediate entry is
counted in PARITY (section 8.3) as in A0. A waiting head follows the same
rules at each evaluation.

The outcome at the final node in each revision is listed below, for a head
that is offered non-minimal candidates (section 4.3).

=============================================  ===============  ===============
case                                           A0               A1
=============================================  ===============  ===============
non-minimal weight lower                       non-minimal      non-minimal if
                                                                HOPS = 2,
                                                                else minimal
equal weights, non-minimal port lower          non-minimal      minimal
equal weights, non-minimal port not lower      minimal          minimal
minimal weight lower                           minimal          minimal
=============================================  ===============  ===============

With ``CTRL.ADAPTIVE`` = 0, or at a network-facing port, no non-minimal
candidate is offered and both revisions choose alike.

9.2 Table parity flag
---------------------

``STATUS[3]`` is PARITY in A1. It is set in every core cycle in which PARITY
counts (section 8.3), the first failed read of a retried head included. It
stays set until a write of 1
clears it. When that write and a new parity error fall in the same core
cycle, the bit stays set (section 8.4), so no error is lost between a read of
STATUS and the clear that follows.

The flag is a core register like the other STATUS bits. Its value after each
reset is given below.

===========================  ==========================
reset                        STATUS.PARITY afterwards
===========================  ==========================
``rst_n`` and ``presetn``    0
``rst_n`` alone              0
``presetn`` alone            unchanged
===========================  ==========================
