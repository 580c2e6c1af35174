.. ============================================================================
.. 22_release.rst
.. Release 1.1: build of A0 and A1 from an empty build folder
.. ============================================================================

=====================================================================
Run 22: release 1.1, both revisions from an empty build folder
=====================================================================

1 Run
=====

Run 22 is one ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``
with an empty build folder, started at 03:13:46 in a clean checkout of
commit ``3913477``, with the locked limits beside it, and ended at
08:35:31 (5 h 22 min) with exit 0. In one ``make`` it built A0 from
synthesis to GDS with the ECO and fix stages, ran the sign-off command
(signoff 1.6d) and every own check on A0's final database, built A1 from
A0's final database with the spare-cell ECO, and ran the command and A1's
own checks on A1's final database, the proof of each change alone on the
same A0 final database among them. The make command fails when the
command fails at a level or any own check fails; SIGNOFF OPEN exits 0.

Commit ``3913477`` differs from run 21's ``288564d`` only in
``signoff/pending`` (the two ``clocks`` rows of run 20 are removed) and in
records and documents, so every stage read the inputs of run 21. The
machine was an Intel Xeon at 2.0 GHz with 15 cores, as in run 21, and
nothing else ran beside the build. Stage finish times on eight threads:

===================  ========  ==========
stage                finished  minutes
===================  ========  ==========
synthesis            03:16     3
floorplan            03:17     under 1
placement            03:31     15
spare cells, chains  03:34     3
clock tree           03:42     8
global route         03:51     9
detailed route       04:58     67
ECO                  05:51     53
fix                  06:27     36
final                06:34     7
===================  ========  ==========

The databases equal run 21's: ``1_synth.v`` (``d46e8254...``, as in runs
19 to 21), ``4_dft.odb``, ``4_cts.odb``, ``5_groute.odb``,
``5_route.odb``, ``5_eco.odb`` and ``5_fix.odb`` have the same SHA-256 as
run 21's, as have
``6_final.odb`` and ``6_final.v`` and A1's ``1_synth.v``, ``6_final.odb``
and ``6_final.v``. A0's ``6_final.gds`` has the same length as run 21's
and differs from it in 1,104 bytes, all in the date fields of its library
and structure headers (read with a short script that walks the GDS
records). A1's GDS was not compared.

2 A0
====

The ECO stage's summary (``reports/5_eco_summary.txt``) is run 21's,
line for line: the leaf ``clknet_3_5__leaf_clk_tap_2_0_out`` split into two
groups of three spare flops behind a BUFx4 each, setup -13.0 to -5.0 ps
and hold at FF -24.2 to -7.9 ps on extracted wires. The fix stage swapped
the same eight cells as runs 20 and 21::

    before   setup    -5.0 ps  tns      -25.7 ps  hold ss   22.6 ps  hold ff   -7.9 ps
    swapped  setup     7.2 ps  tns        0.0 ps  hold ss   22.6 ps  hold ff    6.2 ps
    after    setup     7.2 ps  tns        0.0 ps  hold ss   22.6 ps  hold ff    6.2 ps
    shift    hold ss   22.6 ps  hold ff    6.2 ps
    setup_swaps       4
    slew_swaps        3 (0 pins over 300.0 ps left)
    hold_swaps        1
    swapped           pick_meta[111]_reg SDFHx1_ASAP7_75t_SL
    swapped           _151828_ AO222x2_ASAP7_75t_SL
    swapped           pick_meta[240]_reg SDFHx1_ASAP7_75t_SL
    swapped           _089026_ OR2x2_ASAP7_75t_SL
    swapped           hold23811 HB4xp67_ASAP7_75t_SL
    swapped           u_list.read_inverse_q[3]_reg SDFHx1_ASAP7_75t_SL
    swapped           hold21315 HB4xp67_ASAP7_75t_SL
    swapped           _089875_ INVx1_ASAP7_75t_L
    eco_markers       0
    route_rounds      1 (1 detailed routes)
    rerouted_nets     0
    drc_violations    0
    antennas          0
    runtime_s         2334

``signoff run signoff/irp.toml --record`` ended::

    SIGNOFF PASS irp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/irp/report.json``):

=================================  ==========================================
item                               run 22
=================================  ==========================================
setup, func, SS                    +7.2 ps, ``u_rt.s2_target_q[0]`` to
                                   ``u_list.g_slot[90].meta[4]``
setup, func, TT                    +133.3 ps
hold, FF (both modes)              +6.3 ps, ``spare_12_clk_flop_0`` to
                                   ``u_buf.wt_data_q[275]`` (scan link)
hold, SS (both modes)              +22.6 ps, ``tbl_data[7]`` to
                                   ``tbl_data[15]`` (scan link)
router markers, opens, shorts      0, 0 of 100,208 nets, 0
DRC deck                           passed (258 rules)
port skew, SS                      31.5 ps (``clk``), 16.1 ps (``pclk``)
clock-pin slew, TT                 39.36 ps (``ir_dest[0]``), 0 of 15,176
                                   pins over 60 ps
static drop VDD, VSS               1.82% (12.8 mV), 2.01% (14.1 mV)
power, workload at TT              123.1 mW
wire length                        707,894 um
cell area, utilization             13,840.1 um2, 60.12%
=================================  ==========================================

The other checks passed: lock (the locked limits beside the checkout
match), bench 16 of 16, coverage 99.2% of lines and 99.1% of branches,
mutants 100% (30 of 30) and 100% (20 of 20 control), ``equiv`` 14,987 of
14,987 registers, ``rtl`` 14,346 of 14,998 registers proved and 0
differences in 64 random runs, gate-level bench 24 of 24, electrical,
LVS, IR, crossings, structure, size, macros, grid, placement, corners,
parasitics, sdc, constrained, exceptions and goals. The command ran from
06:34 to 07:30 (3,334 s); ``rtl`` ended last, ``clocks`` at 2,857 s. Every
figure of ``report.json`` equals run 21's; only the verdict differs, since
the pending row under which nothing failed is gone.

A0's own checks beside it:

``insertion-check`` (342.7 ps at SS, mean 304.8 ps, minimum 241.0 ps,
latest sink ``u_regs.counter[92]``), ``spares-check`` (8 items: 2,560
spares in 64 groups, every input of 5,760 on a tie cell, 320 of 320 spare
flops on a leaf and a chain), ``scan-shift`` (16 chains), ``vt-check``
(1.67% SLVT of 100,121 cells), ``util-check`` (51.97% at synthesis),
``xcheck`` (no control output unknown in or after reset; 15 body requests
and 14 body flits carry their head's route), ``xcheck-route-bad`` (failed
as it must on its planted RTL), ``bench-random`` (0 of 48 runs failed),
``views`` and ``views-check`` (10 views read back) passed.

3 A1
====

``make a1-eco`` took A0's final database and connected the same spare
cells as runs 13 to 21 (change A: ``spare_52_NOR2_0``, ``spare_52_INV_0``
and the tie ``spare_52_tie_flop``; change B: ``spare_43_clk_flop_0``, an
AOI21, two NOR2, a NAND2, an OAI21 and an INV of group 43), and routed the
28 touched nets and 20 nets whose stored wires end on a router window edge:
93, 5 and 0 markers after iterations 0 to 2. Its own reading on extracted
wires: setup +7.2 ps at SS, hold +22.6 ps at SS and +6.2 ps at FF. The
stage ended at 07:11, and A1's sign-off began at about 07:13.

``signoff run signoff/irp_a1.toml --record`` ended::

    SIGNOFF OPEN irp_a1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

* ``equiv`` (4,209 s, the last to end): ``6 of 14983 registers' next
  states are undecided: ev_ecc_corr_reg, ev_ecc_uncorr_reg,
  u_rt.skid_valid_q_reg, u_sel.awaiting_q_reg, xb_flit_o[509]_reg and 1
  more`` (the sixth, from ``points.txt``, is ``xb_side_o[6]_reg``), and
  ``9 of 1731 macro inputs are undecided``: ``addr_in[0]`` to
  ``addr_in[7]`` of table copy 2 and ``addr_in[0]`` of table copy 1. Both
  items are open under the ``tool:`` row (section 5). The ports, all 588
  outputs, and the clocks and resets of 14,853 registers were proved.
  Runs 15 to 18 left 9 registers undecided and no macro input; 3 of those
  9 are among run 22's 6.
* ``slack``: setup +7.2 ps at SS (``u_rt.s2_target_q[0]`` to
  ``u_list.g_slot[90].meta[4]``, as on A0), +133.2 ps at TT; hold +6.3 ps
  at FF, +22.6 ps at SS.
* ``routing``: 0 markers, 0 of 100,216 signal nets open, 0 shorts.
* ``frozen``: 0 changes of placement, base layers, pins and outline.
* ``rtl``: 14,322 of 14,998 register next states and 1,714 of 1,731 macro
  inputs proved against the RTL with both patches, all 588 outputs, 0
  differences in 64 random runs.
* ``mutants``: 100% (30 of 30) and 95% (19 of 20 control, limit 70%). The
  survivor is control mutant 90, ``u_list.g_slot[49].stored`` stuck at 1
  as the condition of ``if (stored) begin`` (``irp_list.sv`` line 246): no
  bench run told it apart. No test was added for it in this run.
* ``electrical`` (worst slew 299.7 ps at SS against 320 ps), ``clocks``
  (port skew 31.5 ps, clock-pin slew 39.36 ps at TT, 0 of 15,176 pins
  over), ``drc``, ``lvs``, ``ir`` (VDD 1.82%, VSS 2.01%, 123.1 mW),
  ``gatesim`` (24 of 24), ``bench`` (16 of 16 items, ``change_a`` and
  ``change_b`` among its 12 runs), ``coverage`` (99.2% and 99.1%), lock and
  the other checks passed.

A1's own checks:

``insertion-check`` (342.7 ps), ``scan-shift`` (16 chains), ``vt-check``,
``a1-count`` (change A 3 and change B 7 spare cells against 30; 0 cells
added, removed, moved or re-mastered), ``spares-check-a1`` (13 of 13
items; 2,551 of 2,560 spares left free, the same inventory as run 20's,
which the integration notes give in section 8.1), ``spares-check-a1-bad``
(failed as it must: ``5742 of 5743 inputs of unused spares on a tie cell
spare_52_NAND2_0/A``), ``device-compare`` (20 device layers, 0
differences), ``views-a1`` (10 views read back), ``a1-equiv-cones`` and
the three per-change proofs (section 4) passed.

``a1-equiv-cones`` proved the 9 registers of its list, the ones that runs
15 to 18 left undecided, in at most 52.1 s each. Three of them are among
the 6 that run 22's ``equiv`` left undecided; the other three
(``u_rt.skid_valid_q``, ``u_sel.awaiting_q``, ``xb_flit_o[509]``) were not
on the list, so the release build's own check did not cover them. After
the run the list was extended by those three (``signoff/equiv_cones.txt``,
12 registers) and the check run again by hand on run 22's A1 netlists::

    proved     ev_ecc_corr_reg                        25.7 s   584 inputs, 6394 AND nodes
    proved     ev_ecc_uncorr_reg                      28.9 s   584 inputs, 6369 AND nodes
    proved     u_buf.u_sram.write_data[363]_reg        0.1 s   36 inputs, 191 AND nodes
    proved     xb_flit_o[190]_reg                      1.6 s   147 inputs, 1426 AND nodes
    proved     xb_flit_o[253]_reg                      1.9 s   147 inputs, 1436 AND nodes
    proved     xb_flit_o[254]_reg                      1.1 s   147 inputs, 1436 AND nodes
    proved     xb_flit_o[255]_reg                      1.3 s   147 inputs, 1436 AND nodes
    proved     xb_flit_o[61]_reg                       0.8 s   147 inputs, 1451 AND nodes
    proved     xb_side_o[6]_reg                       35.9 s   586 inputs, 6378 AND nodes
    proved     u_rt.skid_valid_q_reg                   5.8 s   395 inputs, 1996 AND nodes
    proved     u_sel.awaiting_q_reg                    8.8 s   525 inputs, 2642 AND nodes
    proved     xb_flit_o[509]_reg                      7.8 s   147 inputs, 1438 AND nodes
    pass  equiv_cones   12 of 12 next states proved equal

(``make a1-equiv-cones EQUIV_CONES_LIST=...`` in the release build folder
at 08:38, with the extended list; it is not part of the release build.)
Its planted case, ``make a1-equiv-cones-bad`` with the same list, then
failed as it must::

    differs    ev_ecc_corr_reg                         0.3 s   584 inputs, 6394 AND nodes
    differs    ev_ecc_uncorr_reg                       0.2 s   584 inputs, 6369 AND nodes
    differs    xb_side_o[6]_reg                        0.2 s   586 inputs, 6378 AND nodes
    FAIL  equiv_cones   3 differ and 0 undecided of 12 next states

The 9 undecided macro inputs are not in the script's reach, which proves
register next states only; they rest on sign-off's ``rtl`` check, which
proved 1,714 of 1,731 macro inputs against the RTL and ran the rest in 64
random runs with 0 differences.

4 Per-change proofs
===================

The proof of each change alone ran inside the make command, one after
another beside A1's sign-off command, at eight threads on run 22's own A0
final database (``make a1-proof-a``, ``a1-proof-b``, ``a1-proof-bad``):
the change connected with ``flow/eco_a1.tcl`` before routing, then
sign-off's ``rtl`` check of that netlist against A0's RTL with that
change's patch alone (``signoff/irp_a1_change.toml``).

=============  ========  =====================================================
proof          time      result
=============  ========  =====================================================
change A       1,552 s   passed: 588 of 588 outputs, 14,327 of 14,998
                         register next states, 14,857 clocks and resets,
                         1,714 of 1,731 macro inputs; 0 differences in 64
                         random runs
change B       1,494 s   passed: 588 outputs, 14,338 of 14,998 registers,
                         14,858 clocks and resets, 1,714 of 1,731 macro
                         inputs; 0 differences in 64 random runs
planted case   498 s     ``rtl`` failed as it must: change A against the RTL
                         of change B, 8 of 14,998 register next states
                         differ (``sa_req_port_o[0]`` to ``[4]`` and 3
                         more)
=============  ========  =====================================================

5 The equiv row
===============

The ``irp_a1:equiv`` row keeps its ``tool:`` reason. Run 22 tried the
check again (signoff 1.6d). It left fewer register next states undecided
than runs 15 to 18 (6 against 9) but, for the first time, 9 macro inputs
(address bits of table copies 1 and 2). The cause given by the command is
the same: its solver stops at 50,000 conflicts (``abc.log.cmd`` shows
``&fraig -x -C 50000; &sat -a -z -C 50000``), and the command has no
setting for that limit. A1's synthesis maps the SEC-DED XOR trees and
other logic differently from A0's, whose cells A1 keeps. The row's text
now gives run 22's figures. A1 is therefore not signed off, and the
release says so.

6 Pictures
==========

``22_routed.png`` is the routed layout of run 22's A0 without the supply
straps and fill, and ``irp_plan.png`` its placement, drawn by ``make
picture-final`` in the release build folder after the run.
