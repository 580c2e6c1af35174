.. ============================================================================
.. 21_build.rst
.. Build of A0 and A1 from an empty build folder with the leaf split
.. ============================================================================

=====================================================================
Run 21: build from an empty build folder with the ECO stage's leaf split
=====================================================================

1 Run
=====

Run 21 is one ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``
with an empty build folder, started at 21:42:35 in a clean checkout of
commit ``288564d``, with the locked limits beside it. That commit differs
from run 20's ``82cd767`` in ``flow/eco.tcl`` alone among the files that
the build reads: its clock slew step splits a leaf net that no driver size
brings under 64 ps at SS (section 2). It did not end: it was stopped at about 02:45, during A1's sign-off,
with every job of the machine, so it is no release build.

The machine was an Intel Xeon at 2.0 GHz with 15 cores, slower than run
20's. Until 22:35 a second build of the same commit up to detailed route,
started at 21:06 to try the split on its databases, ran beside it (it was
stopped there), and until 23:30 the continuous-integration command, at a
lower priority; both slowed placement, the clock tree, global route and
detailed route. Stage finish times on eight threads:

===================  ========  ==========
stage                finished  minutes
===================  ========  ==========
synthesis            21:46     4
floorplan            21:47     1
placement            22:04     17
spare cells, chains  22:07     3
clock tree           22:17     10
global route         22:30     13
detailed route       23:56     86
ECO                  00:58     62
fix                  01:39     41
final                01:43     4
===================  ========  ==========

``1_synth.v`` has the SHA-256 of runs 19 and 20 (``d46e8254...``), and
the stages before the ECO read the same inputs as run 20's.

2 Leaf split
============

In run 20 the six spare flops of spare groups 05 and 13 hung on one leaf
net, ``clknet_3_5__leaf_clk_tap_2_0_out``, whose BUFx8 stands at (107.4,
25.9) um, 21 um west of them; the two groups lie 23 um apart, at y 13.4
and 36.7 um. The router's wire, not the driver, set their slew (82.3 ps at
SS whatever the driver's size, 73.4 ps at TT on the final database against
60 ps), so the ECO stage left the leaf as it was.

The ECO stage now groups such a leaf's sinks (each sink with those within
20 um of it) and gives each group a BUFx4 at its centre. In run 21 its log
reads::

    ECO: clknet_3_5__leaf_clk_tap_2_0_out sinks up to 82.3 ps, no driver brings them under 64.0 ps, 2 groups get a buffer each
    ECO: clknet_3_5__leaf_clk_tap_2_0_out split, 3 sinks up to 82.3 ps (driver 41.5 ps) go to eco_clknet_024388 at (128.6, 36.7) um
    ECO: clknet_3_5__leaf_clk_tap_2_0_out split, 3 sinks up to 82.3 ps (driver 41.5 ps) go to eco_clknet_124389 at (128.6, 13.4) um

On the clock tree database, with wires estimated from placement, the same
split took the six pins from 34 ps to 15 ps at SS.

The ECO stage's summary (``reports/5_eco_summary.txt``)::

    before   setup   -13.0 ps  tns     -186.7 ps  hold ss    5.9 ps  hold ff  -24.2 ps
    in_place setup     8.1 ps  tns        0.0 ps  hold ss    9.1 ps  hold ff  -24.2 ps
    after    setup    -5.0 ps  tns      -25.7 ps  hold ss   22.6 ps  hold ff   -7.9 ps
    clock_splits      2
    clock_drivers     2
    clock_vt_swaps    27 (0 sinks over 345.0 ps at SS)
    slew_resized      21 (12 pins over 290.0 ps left)
    setup_resized     14
    hold_swaps        425
    changed_cells     757
    legalized_um      18.4 (83 cells over 5 um)
    rerouted_nets     3969
    drc_violations    0
    antennas          0
    runtime_s         3697

Run 19's ECO, on the same routed database without the split, ended at
setup -6.7 ps and hold -7.8 ps at FF; the fix stage mends such misses.

``scripts/clock_slew_tt.tcl``, a reading and not a check, read the
clock-pin slew at TT on the ECO's database and its extraction
(``5_eco.odb``, ``5_eco.spef``) with the TT libraries and the functional
constraints: the worst
register clock pin reads 39.4 ps (``ir_dest[0]_reg``, behind a port
driver), and none of the six spare flops is among the 60 worst clock pins,
against 75.4 ps for ``spare_13_clk_flop_0`` on the routed database before
the ECO. The same session reads 94.2 ps at the clock-gate input
``u_link_rx.u_icg_ir.u_cell_0_2/CLK``. The session reads 15,216 clock
pins: the command's 15,176, which are the registers' clock pins, the 21
clock pins of the twelve macros and the 19 clock-gate inputs, which the
command's clock-pin slew item leaves out.

The fix stage swapped the same eight cells as run 20's (setup -5.0 to
+7.2 ps, hold at FF -7.9 to +6.2 ps, shift hold at FF +6.2 ps) and left 0
router markers.

3 A0 sign-off
=============

``signoff run signoff/irp.toml --record`` ran from 01:43 and ended::

    SIGNOFF FAIL irp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every measured item of ``clocks`` passed; the one failed item is the
pending row of run 20, read at the start, under which nothing failed::

    pass slew/func/TT: 39.36 ps (at most 60), ir_dest[0]_reg/CLK; 0 of 15176 pins over
    pass port_skew/func/SS/clk: 0.031499 ns (at most 0.05), spare_15_clk_flop_0/CLK at 0.2521, mean 0.2836
    fail pending/*: nothing fails under the pending row irp:clocks: remove the row

The row is removed from ``signoff/pending``. Figures
(``build/signoff/irp/report.json``): setup +7.2 ps at SS and +133.3 ps at
TT, hold +6.3 ps at FF and +22.6 ps at SS (both modes), port skew 31.5 ps,
IR drop 2.01% (14.1 mV), power 123.1 mW, wire 707,894 um, cell area 13,840
um2, coverage 99.2% of lines and 99.1% of branches, mutants 100% and 100%,
gate-level bench 24 of 24, router markers 0, DRC and LVS passed.

A0's own checks beside it passed: ``insertion-check`` (342.7 ps at SS,
mean 304.8 ps, minimum 241.0 ps, latest sink ``u_regs.counter[92]``),
``spares-check``, ``scan-shift``, ``vt-check``, ``util-check``, ``xcheck``,
``xcheck-route-bad``, ``bench-random``, ``views`` and ``views-check``.

4 A1, until the stop
====================

A1's ECO ended, and A1's own checks ``scan-shift``, ``vt-check``,
``a1-count``, ``spares-check-a1``, ``spares-check-a1-bad`` and
``device-compare`` passed. A1's sign-off command, ``views-a1``,
``a1-equiv-cones`` and the three per-change proofs had not ended at the
stop and have no result.
