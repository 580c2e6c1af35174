.. ============================================================================
.. 20_release.rst
.. Release build of A0 and A1 from an empty build folder, stopped in A1
.. ============================================================================

=====================================================================
Run 20: release build from an empty build folder, stopped during A1
=====================================================================

1 Run
=====

Run 20 is one ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``
with an empty build folder, started at 18:07:47 in a clean checkout of
commit ``6d3ec42``. It did not end: the machine stopped at about 20:45,
2 h 37 min in, while A1's sign-off command and two of A1's own checks
ran, and that stop ended every job. At 18:48:53, while
detailed route ran, the checkout was moved to commit ``82cd767``, which
differs from ``6d3ec42`` only in ``flow/eco_fix.tcl`` (run 19, section 3).
The fix stage, the first to read that file, began at 19:20:38, so every
file that the run read has the content of ``82cd767``, and the make
command and its Makefile are the same in both commits. In one ``make`` it
built A0 from synthesis to GDS with the ECO and fix stages, ran the
sign-off command (signoff 1.6d) and every own check on A0's final
database, built A1 from it with the spare-cell ECO, and ran the command
and every own check of A1, the per-change proofs among them. Each level's
own checks ran one after another beside its command.

Stage finish times on eight threads:

===================  ========  ==========
stage                finished  minutes
===================  ========  ==========
synthesis            18:09     2
floorplan            18:10     1
placement            18:18     8
spare cells, chains  18:19     1
clock tree           18:23     4
global route         18:28     5
detailed route       18:57     29
ECO                  19:21     24
fix                  19:39     18
final                19:43     4
===================  ========  ==========

``1_synth.v``, ``4_dft.odb``, ``4_cts.odb``, ``5_groute.odb``,
``5_route.odb`` and ``5_eco.odb`` have the same SHA-256 as run 19's.

2 A0
====

The fix stage of ``82cd767`` read the ECO's extracted database as run 19
did, swapped the same seven cells for setup and slew, slowed one inverter
on the hold path at FF, and routed the nets that the swaps had left
without wires, with 0 markers after one round. Its summary
(``reports/5_fix_summary.txt``)::

    before   setup    -6.7 ps  tns      -34.6 ps  hold ss   22.7 ps  hold ff   -7.8 ps
    swapped  setup     7.3 ps  tns        0.0 ps  hold ss   22.7 ps  hold ff    5.1 ps
    after    setup     7.3 ps  tns        0.0 ps  hold ss   22.7 ps  hold ff    5.1 ps
    setup_swaps       4
    slew_swaps        3 (0 pins over 300.0 ps left)
    hold_swaps        1
    swapped           _089875_ INVx1_ASAP7_75t_L
    drc_violations    0

``signoff run signoff/irp.toml --record`` ended::

    SIGNOFF FAIL irp (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed on clock-pin slew at TT::

    fail slew/func/TT: 73.415 ps (at most 60), spare_13_clk_flop_0/CLK; 6 of 15176 pins over
    fail slew/shift/TT: 73.415 ps (at most 60), spare_13_clk_flop_0/CLK; 6 of 15176 pins over

The pin is a sink of the leaf net ``clknet_3_5__leaf_clk_tap_2_0_out``,
driven by a BUFx8 with seven sinks that read up to 80.5 ps at SS on the
final database. The ECO stage had looked at that leaf and left it::

    ECO: clknet_3_5__leaf_clk_tap_2_0_out keeps its sinks at up to 82.3 ps, no driver brings them under 64.0 ps

It resizes a leaf driver or splits a leaf, but did not split this one
(``clock_splits 0``). The changed netlist gave the tree this leaf; runs 16
to 18 read 58.7 ps at TT. The miss stands in ``signoff/pending``; its fix
belongs in the ECO stage's clock slew step and was not made in this
session. Port skew passed (31.5 ps at SS).

Figures (``build/signoff/irp/report.json``), against release 1.0's:

=================================  ==========================  ==========================
item                               run 18                      run 20
=================================  ==========================  ==========================
setup, func, SS                    +3.1 ps                     +7.3 ps
setup, func, TT                    +147.3 ps                   +133.2 ps
hold, FF (both modes)              +2.9 ps                     +5.3 ps (``est_i[552]``)
hold, SS (both modes)              +8.5 ps                     +22.7 ps
slew at SS, worst                  298.8 ps                    300.8 ps
router markers, opens, shorts      0, 0, 0                     0, 0 of 100,206 nets, 0
port skew, SS                      37.7 ps                     31.5 ps
clock-pin slew, TT                 58.7 ps                     73.4 ps (fail)
static drop VDD, VSS               1.88%, 1.43%                1.82%, 2.01%
power, workload at TT              123.5 mW                    123.1 mW
wire length                        715,496 um                  707,890 um
cell area                          13,911.9 um2                13,840 um2
cells at synthesis                 86,991                      86,734
=================================  ==========================  ==========================

The other checks passed: bench 16 of 16, coverage 99.2% of lines and 99.1%
of branches, mutants 30 of 30 and 20 of 20, ``equiv`` 14,987 of 14,987
registers, ``rtl`` 14,346 of 14,998 registers proved and 0 differences in
64 random runs, gate-level bench 24 of 24 from three random starts and all
ones, DRC, LVS, IR, power, crossings, structure, size, placement, macros,
grid, corners, parasitics, sdc, constrained, exceptions and goals.

A0's own checks all passed, beside the command: ``insertion-check``
(343.0 ps at SS, mean 304.8 ps, minimum 241.0 ps, latest sink
``u_rt.skid_route_q[10]``), ``spares-check`` (8 items), ``scan-shift`` (16
chains), ``vt-check`` (1.67% SLVT of 100,119 cells), ``util-check``
(51.97% at synthesis), ``xcheck`` (15 body requests and 14 body flits
compared with their heads), ``xcheck-route-bad`` (failed on the planted
port as it must), ``bench-random`` (48 of 48 runs), ``views`` and
``views-check`` (10 views). ``make final-report``, run by hand on the final
database after the stage: setup +7.3 ps, stage-5 compare slack +123.0 ps.

3 A1, until the stop
====================

A1's ECO (``flow/eco_a1.tcl``) on run 20's A0 final database took the same
spare cells as runs 13 to 18 (Change A 3, Change B 7), routed 28 nets again
with 0 router markers, and read setup +7.3 ps on estimated and extracted
wires. Until the stop, the A1 sign-off command had printed ``clocks``
failed, on the same 6 clock pins as A0 (A1 keeps A0's tree), ``rtl``
passed, and every other check that had ended passed; ``equiv`` had not
ended. No ``report.json`` of A1 was written, so no A1 figure of run 20 is
a sign-off figure.

A1's own checks that ended passed: ``insertion-check``, ``scan-shift``,
``vt-check``, ``a1-count`` (Change A 3 cells, Change B 7, 52 and 43 in
the spare groups), ``spares-check-a1`` (13 of 13 items, 2,551 of 2,560
spares free), ``spares-check-a1-bad`` (failed on the planted untied input
``spare_52_NAND2_0/A`` as it must), ``device-compare``, ``views-a1``,
``a1-equiv-cones`` (9 of 9 next states, the longest 23.0 s) and
``a1-proof-a`` (about 13 minutes). ``a1-proof-b`` and ``a1-proof-bad``
were running at the stop and have no result.

4 Outcome
=========

Run 20 gives no release: A0 fails ``clocks`` on one leaf net's clock-pin
slew at TT, and A1's sign-off did not end. The ECO stage's clock slew
step now splits a leaf that no driver size brings under its 64 ps at SS
(each group of sinks within 20 um of one another gets a BUFx4 at its
centre); run 21 is the next build from an empty folder.
