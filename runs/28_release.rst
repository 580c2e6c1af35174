.. ============================================================================
.. 28_release.rst
.. Layout with a feed buffer beside each trunk branch for the macro clocks
.. ============================================================================

=====================================================================
Run 28: macro clocks fed beside their branch, off the trunk's rule
=====================================================================

1 Run
=====

Run 28 is ``make -k -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in
a checkout of ``f1d4a7c`` on the AMD EPYC machine (15 cores). Its build
folder holds run 27's synthesis, floorplan, placement and scan stages
(``42313c5``, eight threads), copied with their hashes, which the inputs
of ``f1d4a7c`` reproduce; the clock tree stage and every stage after it
ran from 18:11 (clock tree 18:11 to 18:22, global route to 18:42, detailed
route 18:55 to 19:43, ECO from 19:56).

2 Cause and trials
==================

In run 27 the macro feed step of the clock tree stage hung the clock
buffers of buffer macros 4 to 8 on ``clk_branch_1_0_out``, a branch net of
the trunk, which keeps the trunk's wide rule (0.160 um, double spacing).
Over the macros M6 carries straps of 0.288 um at a pitch of 1.08 um, so
its gaps are 0.252 um wide, and the technology LEF asks 0.072 um between a
wire and metal wider than 0.033 um: the wide wire fits no gap. Run 27's
detailed route left 9 of its 17 markers on that net over buffer macro 5,
the ECO 3 of 15, and the fix stage's first reroute round (run by
``b0d0dbf`` on run 27's ECO database, the delay cells in place) left 48
markers, 10 of them on that net. That fix stage was stopped after the
round.

``f1d4a7c`` gives each branch a feed buffer (BUFx16f) beside its branch
buffer, on a net of the default rule; a macro clock buffer whose best feed
is the top of its tree takes that net instead of the branch net. The feed
stage costs 15 to 33 ps of the earlier clock: buffer macro 1's read path
estimate went from +28.5 ps (fed from the branch in run 27) to -6.1 ps,
buffer macro 0's from +13.6 to +0.2 ps. Three feed buffers took loads
(4, 1 and 5 macro clock buffers); the north-east one had none and was
removed.

The other 8 markers of run 27 lay on table write data nets that cross
table copy 2 on M6 from their buffers east of it. A trial that took half
of M6 off over every macro in global route
(``set_global_routing_region_adjustment ... -layer M6 -adjustment 0.5``)
raised the router's M6 resource from 530,813 to 630,886 instead of
lowering it, so it was stopped before repair and not kept. Run 28's
detailed route left no marker there.

3 Timing
========

=============================  ============  ============  ============
stage                          run 27 WNS    run 28 WNS    run 28 TNS
=============================  ============  ============  ============
clock tree                     -11.1         -10.3         -285.8
global route, before repair    -148.6        -146.1        -87,263.5
global route, after repair     -17.1         -40.9         -4,496.8
detailed route                 -27.4         -31.1         -1,465.9
=============================  ============  ============  ============

The tree stage's estimate of the latest register clock is 348.8 ps
(``xb_flit_o[118]``; run 27 353.3 ps). At global route the repair stopped
at -17.0 ps by its own count; the report after it read -40.9 ps on 276
crossbar-output endpoints, on the fanout of ``u_buf.through_q`` (a BUFx2
driving 23 loads in 110.6 ps). Global route had no overflow. Detailed
route (46 min) left 0 markers and read -31.1 ps at SS (list manager 119
endpoints, selector 58, crossbar output 42, counters 1) and hold +6.3 ps
at SS.


4 ECO and fix stages
====================

=========  =============  ============  ============  ============
step       setup SS (ps)  TNS (ps)      hold SS (ps)  hold FF (ps)
=========  =============  ============  ============  ============
before     -31.1          -1,465.9      +6.6          -9.5
sizing     +4.0           0.0           +6.6          -7.9
in place   +4.0           0.0           +6.6          -7.8
legal      -2.7           -2.7          +19.0         +7.1
skew       +0.8           0.0           +10.5         -2.7
after      -3.4           -6.3          +8.7          -3.5
fix swaps  +6.1           0.0           +17.6         +2.6
fix after  +6.2           0.0           +17.6         +2.6
=========  =============  ============  ============  ============

The ECO stage (19:56 to 20:32) made 126 clock buffers SLVT (980 sinks had
been later than 345 ps at SS, the latest at 358.5 ps), resized 11 drivers
for slew and 58 cells for setup, made 20 buffers delay cells in place and
put 4 skew buffers on clock leaves; it changed 195 cells, legalized 111
(6 over 5 um, 9.2 um at most) and routed 2,288 nets again with 0 markers.
Extraction read -3.4 ps at SS (total -6.3 ps) and -3.5 ps of hold at FF.

The fix stage (20:32 to 20:53) swapped 2 cells to SLVT for setup and 2
drivers for slew, and put one delay cell (HB1xp67, ``fix_hold_028906``)
before ``u_list.g_pick[4].state[33]``'s scan input, a scan link with no
cell between its flops, which took that endpoint from -3.5 to +6.9 ps of
hold at FF. Its one route round (33 nets on the windows' edges) left 0
markers, and extraction read +6.2 ps at SS and +2.6 ps of hold at FF in
its own reading.

5 Sign-off of A0
================

The final stage ended at 20:55, and ``make signoff`` ran the command on A0
with every own check beside it (to 21:27). The command's verdict is
SIGNOFF OPEN: 27 checks passed, the lock of the limits among them; ``size``
is open on its row in ``signoff/pending`` (86,508 cells by the check's
count against at most 72,000); frozen, antenna, rebuilt, levels, faults
and record are not applicable. Every own check passed (insertion, spares,
scan shift, Vt share, starting utilization on its pending row, four-state
check and its planted case, random-start bench 48 of 48, views and their
read-back).

=============================  ===========================================
item                           A0, run 28
=============================  ===========================================
setup at SS                    +6.2 ps, ``grant_slot[0]`` to
                               ``u_list.g_pick[0].state[4]``
setup at TT                    +125.0 ps
hold at FF                     +2.6 ps, ``u_list.g_pick[2].state[31]`` to
                               ``u_list.g_pick[2].state[29]`` SI (scan link)
hold at SS                     +17.1 ps
port skew                      38.3 ps at SS (limit 50)
clock-pin slew                 34.3 ps at TT (limit 60)
insertion delay                345.1 ps at SS (limit 350), mean 316.7 ps,
                               latest ``tbl_data[18]``
routing, DRC, LVS              0 markers, opens or shorts; passed; passed
static drop                    VDD 1.71 %, VSS 1.92 % at 125.1 mW
netlist to synthesis           15,470 of 15,470 registers, 1,731 of 1,731
                               macro inputs proved
netlist to RTL                 14,794 of 15,468 registers proved, 0
                               differences in 64 random runs
SLVT share                     3.30 % of 107,815 cells
=============================  ===========================================

The picture ``28_routed.png`` shows the final database (``make
picture-final``).

6 A1
====

A1 was built three times on run 28's A0 final database; A0's stages stayed
up to date by their hashes each time.

- ``f1d4a7c``: one spare group for the whole change (group 48), with the
  OAI21 and INV between the read multiplexer and the read gate. Sign-off's
  ``slack`` failed at -91.0 ps at SS (``reg_addr[3]`` to
  ``reg_rdata[3]``, 1 endpoint).
- ``8a91ff8``: OAI21, INV and decode NAND2 from the group nearest the read
  gate (group 03). The ECO's own reading was -156.3 ps at SS
  (``reg_addr[2]`` to ``cfg_credit[17]``) and -26.4 ps on read data bit 3.
- ``ec63101``: OAI21 and INV on the read multiplexer's AND term with the
  most setup slack (``_103359_/B``, +235.7 ps in A0), from the group
  nearest that AND (group 48), and the decode NAND2 in the flag's group
  (group 48). The ECO's own reading was +5.4 ps at SS and +2.6 ps of hold
  at FF.

In the first build the inverter of change B drove 21.1 fF back to the read
gate, on a path that has +21.3 ps in A0. In the second the decode NAND2
beside the read gate loaded the STATUS decode nets, which also decode the
credit registers' writes. The A1 sign-off of the first build was stopped
after its ``slack`` failure, and that of the second was stopped before it
ended; the third build's ECO changed 3 cells for change A and 7 for change
B, routed 28 nets with 0 markers, and read +5.4 ps at SS.

7 Sign-off of A1
================

``make -k signoff-a1 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at ``ec63101``
(the A1 ECO from 22:04, the command to 23:08). The verdict is SIGNOFF
OPEN: 27 checks passed, the lock of the limits among them; ``size``
(86,726 cells by the check's count) and ``equiv`` are open on their rows in
``signoff/pending``. Setup +5.4 ps at SS (``reg_addr[2]`` into
``cfg_credit[59]``), hold +2.6 ps at FF (A0's path), 0 markers, static drop
as A0's. ``equiv`` left 8 of 15,466 register next states (ev_ecc_corr,
ev_ecc_uncorr, ``xb_flit_o[144]``, ``[145]``, ``[146]``, ``[148]``,
``[157]``, ``xb_side_o[6]``) and 3 of 1,731 macro inputs (``addr_in[0]`` to
``[2]`` of table copy 2) undecided. ``rtl`` passed (14,795 of 15,468
registers and 1,714 of 1,731 macro inputs proved, 0 differences in 64
random runs); the mutants caught 30 of 30 and 19 of 20 control (survivor:
``u_list.g_slot[49].stored`` stuck at 1, as in run 22).

The own checks of A1 in the build passed: insertion (345.1 ps), scan shift
(16 chains), Vt share, gate count (change A 3 cells, change B 7), the
spare check (2,871 of 2,880 spares free) and its planted case, device
layers (0 differences on 20 layers), views, the cone proof on the list of
12 (3 of the 8 undecided registers on it), and the proofs of change A
(14,794 of 15,468 registers) and change B (14,797) alone, and their
planted case, which failed as it must (8 registers differ); the build's
make ended at 23:28. The two proofs' planted case and change B's proof
had also run in a second checkout of ``ec63101`` on the same A0 database
(``make -j2 a1-proof-b a1-proof-bad NUM_THREADS=4 A0_BUILD=...``), with
the same results. The list of the cone proof was extended by the 5
undecided registers it lacked, and ``make a1-equiv-cones`` on run 28's A1
netlists then proved 17 of 17 (longest 17.6 s).

8 Open
======

- Size, on both levels (``signoff/pending``).
- A1's ``equiv``, on its ``tool:`` row; the 3 macro inputs rest on ``rtl``.
