.. ============================================================================
.. 13_respin_a1.rst
.. Metal-only respin A1 on run 12's final database
.. ============================================================================

==================================================
Run 13: metal-only respin A1 on run 12's database
==================================================

1 Run
=====

Run 13 built A1 from run 12's final database with ``make a1-synth`` and
``make a1-eco`` (commit ``ce46423``), on eight threads. Synthesis of the
patched sources (``make a1-rtl``) gives ``build/irp_a1/1_synth.v``, against
which sign-off proves the A1 netlist. ``flow/eco_a1.tcl`` finds the nets
that each change needs, rewires spare cells near them, routes the touched
nets with the access points stored in A0's routing, and writes A1's final
database, netlists and GDS. No cell is added, moved, resized or given
another master.

2 Changes
=========

The table lists the spare cells that each change took, as
``scripts/count_eco_gates.tcl`` counts them against A0's database.

========  =====  ==========================================================
change    cells  spare cells
========  =====  ==========================================================
A         3      1 INV, 1 NOR2 and one tie cell (group 52), on the final
                 tie node ``u_sel.u_tie_final`` and the non-minimal valid
B         7      1 AOI21, 1 INV, 1 NAND2, 2 NOR2, 1 OAI21 and the ``clk``
                 flop ``spare_43_clk_flop_0``, already on a chain, into
                 the STATUS[3] read path at ``_097854_/A2``
========  =====  ==========================================================

The count also found no added, removed, moved or re-mastered instance and
no changed pin outside the ECO's list.

3 Route and checks
==================

The ECO rerouted 28 nets, plus 19 nets whose stored wires ended on a router
window edge without pin access, in one attempt of 28 minutes, and left no
router marker. Its timing summary reads the same as A0's after the ECO
stage (setup -7.8 ps, FF hold +4.9 ps), since no changed net lies on those
paths.

==================================  =========================================
check                               result
==================================  =========================================
gate count (``make a1-count``)      A 3, B 7 of 30 each; passed
scan shift on A1's chains           passed on all 16 chains
device layers against A0            0 differences on 20 layers (well, fin,
(``make device-compare``)           Active, selects, Vt layers, Gate, GCut,
                                    Dummy, SDT, LIG, LISD, V0 and others)
sign-off ``--only`` (lock, design,   lock, design, bench (12 of 12 runs),
bench, frozen, size, structure,     frozen (placement, base layers, pins,
placement, macros, grid,            outline), size, structure, placement,
electrical, corners, parasitics,    macros, grid, electrical, corners and
slack, goals)                       parasitics passed; slack as A0's
==================================  =========================================

4 Not run
=========

In the same ``--only`` run, routing failed with about 38,000 markers over
the whole die (Min_Area on M2 26,337, Corner_Spacing on M3 7,658) and drc
with 7 wires missing from the GDS and thousands of M2 and M3
corner-spacing and V1 enclosure markers, although the ECO's own router
left none. The likely cause is that ``flow/eco_a1.tcl`` writes A1's final
database after extraction, which drops the router's patches; this is not
yet confirmed or fixed. Equiv, rtl and lvs had not finished when this
record was written, so they are not judged. Each change
was not proved against its own patched RTL: the command proves one netlist
against one RTL a run, and no database with one change alone is built.
Coverage, mutants, gatesim, crossings, power, ir, clocks and the record
were not run on A1, and A1's views were not built.
