.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their covering tests
.. ============================================================================

========================
Mistle-IRP design review
========================

1 Review
========

The plan was reviewed once, before any design work, by reviewers who had no
part in it and were given only the requirements and the plan. Each reviewer
hunted one kind of fault across the whole design: faults in ordinary
operation, faults at limits, errors and mode changes, and faults in the
budgets. A finding was accepted only with a failing case worked through step
by step. The plan was then fixed, and the fixes are part of the Mistle-IRP
specification. No finding eased a requirement.

A second reading of the plan against the requirements found six more cases,
DR13 to DR18. Each was worked into a bench case and run on the RTL of the
time. DR14 to DR17 failed there and were fixed in the specification and the
RTL. DR13 and DR18 passed, because the specification had already settled them,
and the design was left alone.

2 Findings
==========

The findings are listed below with their fix and the test or run that covers
each. Numbers in the fix column are sections of the Mistle-IRP specification.
Bench runs are named by their plusargs, and ``make model`` runs the message
and pipeline Murphi models. A row stays open until its covering test or run
passes.

+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| id   | failing case                         | severity    | fix (specification section)      | covering test or run             | status |
+======+======================================+=============+==================================+==================================+========+
| DR1  | A packet on the four-link            | high        | An ejecting head keeps its input | ``+test=nonmin``: two-plus-two   | passed |
|      | non-minimal path S, X1, I, X3, D     |             | VC's hop. Hop overflow applies   | paths through intermediate and   |        |
|      | travels on hops 0 to 3. The          |             | only to network outputs (3.4,    | ejection, no poison, expected    |        |
|      | network-facing input at D computed   |             | 7.4).                            | VCs, hop overflow on a network   |        |
|      | hop 4 for the ejection and flagged   |             |                                  | output                           |        |
|      | hop overflow, so most non-minimal    |             |                                  |                                  |        |
|      | packets arrived poisoned.            |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR2  | One VC is active. B1 is refused, the | high        | A refusal forced by rule 1       | ``make model`` (pipeline and     | passed |
|      | speculative B2 is refused by rule 1, |             | forces nothing further, and      | message models, progress),       |        |
|      | then B1 is refused by rule 1 because |             | repeats are exempt (5).          | ``+test=refuse``                 |        |
|      | B2 was refused, and the pattern      |             |                                  |                                  |        |
|      | repeats without end.                 |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR3  | H1 is refused while the speculative  | high        | Speculation across heads with    | ``+test=workload`` (both figures | passed |
|      | H2 of the same VC is granted, which  |             | rewind. Rule 1 covers heads, and | at least 990, with single-VC     |        |
|      | reorders the VC, or H2 is dropped as |             | the repeat bit marks true        | phases), ``+test=refuse``,       |        |
|      | a repeat. Without speculation,       |             | repeats (5).                     | ``+test=random`` with seeds 1    |        |
|      | single-flit packets on one VC run at |             |                                  | and 2, ``make model`` (order,    |        |
|      | 500 per kcycle.                      |             |                                  | duplication)                     |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR4  | A head arrives on VC 0 while seven   | medium      | Selectors steered one cycle      | ``+test=latency``, the head      | passed |
|      | VCs stream bodies. Under plain       |             | ahead, first-evaluation heads    | latency assertion of every run,  |        |
|      | round-robin its request can fall in  |             | take the slot, aging at 16       | ``make model`` (starvation)      |        |
|      | cycle 11, past the bound of 6.       |             | cycles, bound of 6 kept under    |                                  |        |
|      |                                      |             | contention, the residual case of |                                  |        |
|      |                                      |             | a waiting VC stated (2.3).       |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR5  | Under back-to-back single-flit heads | high        | Parity checked on the macro      | ``+test=table``,                 | passed |
|      | a table write delays every later     |             | output in cycle 2, retry from    | ``+test=parity``, with the head  |        |
|      | head. A retry after a late parity    |             | copy 1 in cycle 3, table writes  | latency assertion                |        |
|      | check requests in cycle 7. A second  |             | only in intermediate slots, one  |                                  |        |
|      | table write can wait without end.    |             | per copy (2.4, 7.2).             |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR6  | presetn falls during a pending table | medium-high | presetn, synchronized into the   | ``+test=reset_apb``: presetn     | passed |
|      | write. The first access after the    |             | core, clears the core half of    | during a table write and a       |        |
|      | reset takes the stale acknowledge    |             | the handshake, and the slave     | counter read, access in the      |        |
|      | and returns stale data or loses a    |             | waits for idle before its first  | first pclk cycle after reset     |        |
|      | write.                               |             | access (6.3).                    |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR7  | A grant in the first reset cycle     | medium-high | Requests stop two cycles before  | ``+test=reset_core``: rst_n      | passed |
|      | finds no flit. A packet whose head   |             | the core reset. Open packets are | mid-packet on several VCs, one   |        |
|      | has left never gets its tail, which  |             | closed by poisoned tails after a | poisoned tail per open packet,   |        |
|      | blocks its output VC downstream.     |             | core reset alone (6.2).          | traffic in the first cycle after |        |
|      |                                      |             |                                  | reset                            |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR8  | CREDIT is lowered while the link     | medium      | Credits are returned only after  | ``+test=credit``: non-default    | passed |
|      | partner still holds the old credits, |             | ENABLE, CREDIT is writable only  | partition, core reset,           |        |
|      | and a core reset returns the default |             | while ENABLE is 0, and lnk_rdy_o | reprogramming, credit count at   |        |
|      | credits before software can act.     |             | rises first (4.2).               | the link model                   |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR9  | With the table macros 84 um tall, 69 | high        | One upright row of nine in       | Floorplan and global route run   | passed |
|      | um remain for two rows of buffer     |             | back-to-back pairs with five     | record in runs/: congestion map, |        |
|      | macros (67.2 um), and only M6 is     |             | channels, 30 um kept free above  | overflow over the buffer row,    |        |
|      | left for about 1,100 west-to-east    |             | it, slot metadata moved north    | layout picture                   |        |
|      | wires.                               |             | (9.2).                           |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR10 | 25 groups of ten cells give 250      | medium      | About 40 cells a group with AO22 | ``make spares-check``: count,    | passed |
|      | spare cells against about 960        |             | in place of MUX2, at least 25    | mix, reach, clock leaves,        |        |
|      | required, and the mix names a MUX2,  |             | groups (12.7).                   | chains, ties; passed on the      |        |
|      | which the ASAP7 library lacks.       |             |                                  | final database of run 10         |        |
|      |                                      |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR11 | 13.5 mW of buffer macros in about 66 | medium      | Bumps modelled as points on the  | Sign-off ir check on the routed  | passed |
|      | x 69 um is about 3 W/mm2, and one    |             | straps under each pad, buffer    | database with the stated macro   |        |
|      | source point per bump already gives  |             | macros spread along one row,     | powers; run 12 reads VDD 1.85%   |        |
|      | 2.7% at 1.6 W/mm2.                   |             | grid from the bump map, denser   | and VSS 1.43% (run 10: 15.0% and |        |
|      |                                      |             | straps over the macros (11,      | 5.5%)                            |        |
|      |                                      |             | 12.4).                           |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR12 | The three table macros and their     | low         | est_i on M5 and M7, allowed      | Floorplan check in CI: pin sides | passed |
|      | channels leave 78.8 um of north      |             | above the table macros, channels | and layers                       |        |
|      | edge, and 768 pins at two M5 tracks  |             | fixed at 8 um (9.3).             |                                  |        |
|      | need 73.7 um.                        |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR13 | VC 0 holds tail T and then head H. T | high        | A repeat head is never presented | ``+test=refuse``: T refused up   | passed |
|      | is refused, H is refused by rule 1,  |             | in the cycle right after another | to six times in a row behind H,  |        |
|      | the VC rewinds to T, and H comes     |             | request of its VC, so the answer | order checked at the crossbar    |        |
|      | back marked repeat in the cycle in   |             | to T is known first (5). The     |                                  |        |
|      | which T is refused again. Rule 1     |             | plan's rule was already replaced |                                  |        |
|      | exempts the repeat, so H can leave   |             | this way; no change.             |                                  |        |
|      | before T.                            |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR14 | Tables briefly route one destination | high        | A head on hop 3 that needs a     | ``+test=nonmin`` and             | passed |
|      | in a loop of three switches. Packets |             | network output goes to the error | ``+test=parity``: hop-3 heads,   |        |
|      | reach hop 3 and are sent on hop 3    |             | port with poison and is counted. | error-port VCs for every error   |        |
|      | again. Once the hop-3 buffers of the |             | The error port must be terminal- | kind                             |        |
|      | loop fill, every head waits for the  |             | facing, and a head sent there    |                                  |        |
|      | next switch, and correcting the      |             | keeps its hop (3.4, 7.4).        |                                  |        |
|      | tables does not help.                |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR15 | A core reset cuts a packet whose     | high        | Each input VC records its open   | ``+test=reset_core``: rest of a  | passed |
|      | head has left. The link partner was  |             | packet. A body or tail with no   | cut packet, and the body of a    |        |
|      | not reset and sends the body and     |             | open packet is discarded,        | head dropped for lack of credit  |        |
|      | tail after credits return. VC 0 has  |             | counted in DISCARDS and its      |                                  |        |
|      | no head and no route for them.       |             | credit returned (4.3, 6.2).      |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR16 | ENABLE is cleared and set while 16   | high        | lnk_rdy_o rises again only when  | ``+test=credit``: ENABLE cleared | passed |
|      | flits are buffered, and the          |             | every slot is free. The buffer   | with a blocked VC, partition     |        |
|      | partition is changed meanwhile. The  |             | drains without returning         | changed, credits and occupancy   |        |
|      | partner restarts from zero and       |             | credits, and each VC keeps the   | at the link model                |        |
|      | receives credits for slots that are  |             | route of its open packet (4.2).  |                                  |        |
|      | still full, so more flits can arrive |             |                                  |                                  |        |
|      | than there are free slots.           |             |                                  |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR17 | A head's destination entry has HOPS  | medium      | HOPS 0 or 3 on a destination     | ``+test=parity``: unused entries | passed |
|      | 0 (a retired switch) and correct     |             | entry gives no route at any      | at a network-facing and at a     |        |
|      | parity. Either no candidate exists   |             | port, non-minimal candidates     | terminal-facing adaptive port    |        |
|      | and the VC blocks, or HOPS 0 is used |             | included. The head goes to the   |                                  |        |
|      | as a weight and the packet goes to   |             | error port with poison and       |                                  |        |
|      | port 0.                              |             | NO_ROUTE is counted (7.2).       |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+
| DR18 | An upstream switch sends a flit with | high        | The received poison bit is       | ``+test=ecc``: poisoned head,    | passed |
|      | poison set. The port encodes the     |             | stored in the slot metadata and  | body and tail flits on every     |        |
|      | data again, the slot has no poison   |             | carried on the write-through and | path                             |        |
|      | bit, and the flit leaves marked      |             | bypass paths (4.1, 7.5). The RTL |                                  |        |
|      | good.                                |             | already did this; no change.     |                                  |        |
+------+--------------------------------------+-------------+----------------------------------+----------------------------------+--------+

3 Results
=========

A row is marked passed when its covering test or run passed on the current
RTL. Every bench run passes in ``signoff run signoff/irp.toml --only bench``,
and both Murphi models pass ``make model`` (doc/models.rst gives their state
counts and the counterexamples that became bench cases). DR9 rests on run 2
of runs/runs.rst, whose global route had no overflow on any layer, also over
the buffer row. DR12 rests on the floorplan check that CI runs on the placed
database. DR10 passed on the final database of run 10. DR11 failed there:
the static drop reached 15.0% on VDD and 5.5% on VSS against 3%, at 123 mW
of workload power, about twice the density that the finding assumed, and
with 3 of the 9 VDD bumps over no VDD strap (runs/10_routed_signoff.rst).
With the grid derived from the bump map, 16 bumps a rail and denser straps
over the macros, run 12 reads VDD 1.85% and VSS 1.43% at 123.4 mW
(runs/12_release.rst).
