.. ============================================================================
.. 10_routed_signoff.rst
.. First routed layout and whole sign-off run
.. ============================================================================

=============================================
Run 10: first routed layout and sign-off run
=============================================

1 Run
=====

Run 10 built the RTL of commit ``11798ac`` from synthesis to GDS with the
flow of commit ``3e431d6``, on eight threads in ``build/irp``. It is the
first run with repair after global route. Detailed route stopped after its
second iteration, as the stage then required. The stage's closing check
failed on a flow script edited while it ran, after the routed database and
its SPEF had been written, so ``flow/final.tcl`` was run by hand on them
with the same settings. ``signoff run signoff/irp.toml`` then ran once on
the final database in both modes (1 h 26 min at six workers), and the own
checks ran on the same database.

2 Results
=========

The table gives the figures by stage. Timing is at SS, with estimated
parasitics up to global route and extracted ones after it. The SRAM arcs
rest on typical-only views, so every timing figure is an estimate.

================================  ==================  =========================
figure                            run 10              stage
================================  ==================  =========================
cells at synthesis                86,991              synthesis, sign-off count
setup WNS / TNS                   -1.3 / -2.9 ps      placement
stage-5 compare slack             +131.3 ps           placement
hold cells                        10,363              clock tree
hold worst at SS / FF             +35.1 / +13.5 ps    clock tree
setup WNS before repair           -36.0 ps            global route
setup WNS after repair            0.0 ps (+1.1)       global route
global-route overflow             0                   global route
router markers after iteration 0  30,031              detailed route
router markers after iteration 1  4,044               detailed route
setup WNS / TNS                   -0.9 / -0.9 ps      detailed route, extracted
stage-5 compare slack             +115.7 ps           detailed route, extracted
instances (fill aside)            113,342             final
cell area                         14,604 um2          sign-off
final utilization                 61.6%               own check
================================  ==================  =========================

Repair on the global-route parasitics resized 294 cells, 271 of them by Vt
swap, and took setup from -36.0 ps to +1.1 ps in 8 minutes, with no
overflow after the incremental route. Most of the router's markers were
end-of-line keep-outs on M2 (10,074 after iteration 0).

3 Sign-off
==========

The command ended in SIGNOFF FAIL. Eight checks passed outright (lock,
design, bench, coverage, mutants, exceptions, constrained, goals). Ten more
passed every measured item but failed on rows of the pending list that no
longer had a miss (equiv, rtl, crossings, placement, macros, grid, antenna,
power, corners, parasitics). The misses are:

===========  ================================================================
check        miss
===========  ================================================================
size         the pending row for the misstated limit (86,991 cells pass the
             locked bar of 144,000)
gatesim      reset_core fails on both netlists in its scan-mode case: the
             configuration held scan_mode at 0 in netlist runs, so the reset
             synchronizers were not bypassed
structure    9 reserved sideband outputs and 13 unread inputs had no
             ``[[allow]]`` entry
routing      the router's markers, 1,512 of them M2 end-of-line keep-outs
ir           VDD 15.0% (105 mV at buffer macro 8), VSS 5.5%, limit 3%
drc          52 markers in 7 rules (M4 spacing and bends, V4 spacing)
lvs          145 shorts at the router's markers
slack        setup -0.9 ps at ``xb_flit_o[136]``; hold at FF -7.2 ps from
             ``scan_in[15]`` to ``spare_00_pclk_flop_1/SI``
clocks       port skew 57.9 ps (limit 50) at ``u_buf.wt_data_q[361]``, 4 of
             1,959 port registers
electrical   slew 322.1 ps on 9 pins at SS (limit 320)
sdc          the scan ports have a functional budget in the SDC but none in
             the configuration
record       ``runs/signoff.csv`` does not exist yet
===========  ================================================================

The drop follows from the power and the grid. The workload draws 123 mW,
about 3.4 W/mm2 over the die, and 3 of the 9 VDD bumps lie over no VDD
strap, so VDD has 30 source points against 80 for VSS. The plan's strap
density (section 11) was set for a lower density and must be raised.

The own checks on the final database: spare cells 8 of 8 (2,560 cells,
2.26% of 113,342 instances, farthest row point 14.6 um), scan shift through
all 16 chains, SLVT 0.39% of cells, starting utilization 51.43%, and the
four-state reset run all passed. The insertion check failed at 359.2 ps
(limit 350) with the routed SPEF, at ``u_buf.wt_data_q[463]``, behind the
clock gate clone in grid square 2,0.

4 Next run
==========

The gate clones become ICGx4 and drive their trees without the builder's
root buffer, the router runs until its markers stop falling, and a timing
ECO follows detailed route. The configuration gets the ``[[allow]]``
entries, the functional scan budget and the scan_mode hold change. The grid
and bump alignment wait for a floorplan change.
