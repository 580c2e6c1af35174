.. ============================================================================
.. 14_release.rst
.. Release build of A0 and A1 from an empty build folder
.. ============================================================================

=========================================================
Run 14: release build of both revisions from one command
=========================================================

1 Run
=====

Run 14 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty build folder, started at commit ``9f49f57``.
It builds A0 to GDS with the ECO stage, runs the sign-off command and every
own check on A0's final database, then builds A1 from A0's final database
with the spare-cell ECO and runs the command and A1's own checks on it. The
RTL is that of commit ``11798ac``. The changes against run 12 (A0) and
run 13 (A1) each answer a miss of those runs:

* Every stage reads the SDC once its parasitics are in place (section 2).
* The ECO stage's setup repair may swap an LVT cell for its SLVT twin,
  unchanged cells are locked around its legalization, and its incremental
  global route may end congested (sections 3 and 6).
* The clock trunk takes a width of 0.160 um on M6 and M7 (section 4).
* A register clock pin on a long upper clock net gets its own buffer
  (section 4).
* The A1 stage writes its final database, DEF and GDS before extraction
  (section 8).

2 Port budgets read after the parasitics
========================================

Run 12's sign-off read hold at FF as -7.1 ps on 54 paths from ``est_i``,
while the ECO stage read +4.9 ps on the same database and did not repair
them. The port budgets of the SDC take their reference register's clock
arrival as it stands when they are set, and keep it. Every stage read the
SDC right after the database, before any parasitics, so the reference
register's arrival was that of a tree without wires.

The cause was shown on run 12's final database and SPEF in two sessions that
differ only in the order (both load SS and FF and choose the same reference
register, ``cfg_credit[10]_reg``):

==============================  ==========  ============  ============
SDC read                        setup SS    hold SS       hold FF
==============================  ==========  ============  ============
before the SPEF (as run 12)     -7.8 ps     +16.1 ps      +4.9 ps
after the SPEF                  -7.8 ps     +4.5 ps       -7.1 ps
sign-off of run 12              -7.8 ps     --            -7.1 ps
==============================  ==========  ============  ============

In the first session the input arrives at 180.30 ps (the reference
register's arrival without wires), in the second at 166.58 ps. Timing the
design again after ``sta::arrivals_invalid`` kept +4.9 ps, so the value is
fixed when the SDC is read. The tree, global-route, detailed-route, ECO and
A1 stages now read the SDC after their parasitics.

3 Setup in the ECO stage
========================

Run 12's ECO stopped setup repair at -7.8 ps with sizing and pin swaps, on
paths from a table copy's read data into the list and from a buffer macro
into ``xb_flit_o``, whose cells were partly LVT. A trial of the new ECO
stage on run 12's routed database (four threads) gave:

``[INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove``
``[INFO RSZ-0051] Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT``

and setup went from -12.4 ps to +1.1 ps before routing. With the SDC now
read after the SPEF, hold repair saw the ``est_i`` paths as well and
inserted 287 hold buffers (run 12: 34), for a worst FF hold of +5.1 ps
before routing.

In that trial, legalization with every cell free moved 1,273 cells beside
the 298 new and resized ones, by up to 19.4 um, so 4,446 nets lost their
wires, and the incremental global route was still in FastRoute's maze
routing after an hour (``grt::FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``), when the trial was stopped. The stage
now locks every cell whose master is unchanged around legalization and
places it again after. On the same database this gave:

``ECO: 594 cells changed, 1597 beside them, 2855 nets to route again``

and the incremental global route ended within a minute. The release build
took this change before its ECO stage started (section 9).

On run 14's own routed database the stage then stopped in the incremental
global route::

    ECO: 1067 cells changed, 3358 beside them, 5939 nets to route again
    Error: eco.tcl, 165 GRT-0116

GRT-0116 is the router's "global routing finished with congestion"; the
message itself was lost, because the route's output was redirected to be
parsed. The repair had inserted 72 hold buffers (the worst at FF was
-21.4 ps, at the address of table copy 2) and resized 58 cells (48 of them
to SLVT). The incremental route now allows congestion, prints and keeps its
overflow, and detailed route runs on it, so that the router's markers
decide. ``make signoff`` was started again at that commit and went on from
the ECO stage, every earlier stage being up to date by the content of its
inputs.

4 Clock tree
============

The trunk's rule gave M6 and M7 double width (0.064 um). That width is not
in the layers' width table of the technology LEF, and the deck forbids an
even multiple of the minimum across either layer (M6.W.3, M7.W.3); run 12
left two M6.W.3 markers at the end of a short trunk segment. The rule now
gives five times the minimum (0.160 um), the first wide entry of the width
table, with double spacing. The default width was not chosen because each
tap lies about 234 um of trunk from the pin and run 12's insertion delay was
345.9 ps against the limit of 350.

Run 12's only clock-pin slew miss (89.2 ps at TT against 60) was
``spare_06_pclk_flop_0``, which the tree builder hung on an upper ``pclk``
net (``clknet_3_2__leaf_pclk``: a BUFx8 driving nine leaf buffers and the
flop over 75 by 34 um, 27 fF of wire). After the tree, a register clock
pin on a net that also feeds buffers or clock gates and spans 50 um or more
now gets its own BUFx4 beside it. On run 12's placement the rule took
exactly that flop::

    spare_06_pclk_flop_0/CLK taken off clknet_3_2__leaf_pclk behind clk_lone_0

5 Tree and route
================

The synthesis, floorplan, placement and scan stages gave the same databases
as run 12 (the scan-stitched database of run 14 is byte for byte that of
run 12), since none of their inputs changed.

==================================  ===============  ===============
figure                              run 12           run 14
==================================  ===============  ===============
hold cells after the tree           3,275            3,150
setup WNS after the tree            0.0 ps           -3.2 ps
hold worst at SS / FF, tree         +20.9 / +8.7 ps  +22.7 / +9.6 ps
port registers, worst at SS         -25.7 ps         -25.7 ps
latest sink, estimated              352.3 ps         352.3 ps
global route setup before repair    -107.8 ps        -85.8 ps
global route setup after repair     -8.2 ps          -29.8 ps
global route TNS after repair       -43.0 ps         -2,773.5 ps
detailed route markers, iter. 0-2   31,501 / 3,996   31,933 / 4,164
                                    / 2,607          / 2,635
detailed route markers at the end   0                0
setup WNS / TNS routed at SS        -12.4 / -66.9    -30.8 / -3,414.7
compare slack routed                +117.2 ps        +123.3 ps
==================================  ===============  ===============

Global-route repair ran 3,000 iterations and stopped at -29.0 ps on 735
endpoints (run 12: -4.5 ps on 223), although it started 22 ps better. The
worst routed paths run from ``u_rt.s2_target_q[0]``, clocked at 321.8 ps,
into the metadata of the list slots, clocked at 287.0 ps: 346 failing
endpoints in ``irp_list``, 6 in ``irp_xb_tx``, 3 in ``irp_regs`` and 2 in
``irp_sel``. At global route the worst path started at table copy 1, whose
clock pin was reached at 369.7 ps, against 268.1 ps at the capturing
``pick_meta[165]``. The tree's skew between the table and the list is the
largest term on these paths; the tree stage does not balance it.

6 ECO stage
===========

The ECO stage read the routed database with the SDC after the SPEF, so its
FF hold agreed with sign-off's view: -21.4 ps before repair, at the address
of table copy 2 and on the ``est_i`` inputs.

=================================  ===================  ===================
figure                             routed               after the ECO
=================================  ===================  ===================
setup WNS / TNS at SS              -30.8 / -3,414.7 ps  -310.7 / -4,517.1 ps
setup WNS after repair, before     --                   -7.9 ps
legalization and routing
hold worst at SS / FF              +7.3 / -21.4 ps      +14.2 / +1.0 ps
cells resized (Vt swaps)           --                   58 (48)
hold buffers                       --                   72
cells changed, beside them         --                   1,067, 3,358
incremental global route overflow  --                   4
nets routed again                  --                   5,998
router markers                     0                    92
stage time                         --                   72 min
=================================  ===================  ===================

Vt swaps, sizing and pin swaps took setup from -30.8 ps to -7.9 ps before
legalization. Legalization with the unchanged cells locked then moved new
cells by up to 21.9 um, and the worst path after routing shows the cost::

    est_i[655] (in)                 49.2 ps
    hold25344/Y (HB4xp67)          297.4 ps   32.1 fF, slew 628 ps
    hold23641/Y (HB4xp67)          299.3 ps
    u_est.est_q[655]_reg/D         slack -310.7 ps

The two delay cells that hold repair put in front of ``u_est.est_q[655]``
were placed far from their pins among the locked cells near the north edge,
where the ``est_i`` inputs enter, and a weak delay cell drives the long wire.
The 92 router markers (32 shorts, 36 metal spacing, 12 end-of-line
keep-out, 10 cut spacing and 2 end-of-line spacing faults; 82 on M6, 9 on V5
and 1 on V6) all lie between x = 52 and 68 um and y = 136 and 185 um, a strip
in the north-west quarter, where the overflow of 4 and the detours are. Locking every
unchanged cell therefore trades a long global route for displaced ECO cells.
What the next ECO needs is a legalization that moves neighbours a little
(a small ``-max_displacement``) instead of none or any, and a repair of
slew and capacitance after it; neither has been run.

7 Sign-off of A0
================

``signoff run signoff/irp.toml --record`` ran in both modes on A0's final
database (1 h 14 min beside the A1 stage) and ended in SIGNOFF FAIL: 21
checks passed, and routing, drc, lvs, slack, clocks and electrical failed.
The checkout had no locked files beside it, so ``lock`` was N/A there, and
``record`` wrote 15 figures to ``runs/signoff.csv``.

===========  ====================================  ==================================
check        run 12                                run 14
===========  ====================================  ==================================
slack        setup -7.8 ps (12 endpoints), hold    setup -311.0 ps at SS (239
             -7.1 ps at FF (54 endpoints)          endpoints); hold passes everywhere
electrical   passed                                57 slew, 7 capacitance misses on
                                                   ECO hold buffers
routing      passed, 0 markers                     92 markers, 30 shorts (ECO strip)
drc          2 M6.W.3 on the trunk                 no M6.W.3; 4 M6.AUX.3, 6 M6.S.1
                                                   in the ECO strip
lvs          passed                                6 shorts (ECO strip)
clocks       port skew 31.9 ps; slew 89.2 ps on    port skew 44.8 ps; slew 105.8 ps on
             one spare pclk flop                   12 pins of ``u_rt.s2_target_q``
ir           VDD 1.85%, VSS 1.43%                  VDD 1.88% (13.1 mV), VSS 1.43%
gatesim      24 of 24                              24 of 24
===========  ====================================  ==================================

Bench (12 runs), coverage (99.2% of lines, 99.0% of branches), mutants
(30 of 30 and 20 of 20), equivalence, ``rtl``, structure, crossings,
placement, macros, grid, power (123.5 mW), corners, parasitics, sdc,
constrained, exceptions, size and goals passed.

Of the own checks that ``make signoff`` then runs on A0's final database,
``insertion-check`` failed (370.0 ps at ``ir_flit[359]`` against 350 ps;
mean 316.7 ps; run 12: 345.9 ps) and ``spares-check`` passed (64 complete
groups), ``scan-shift`` (all 16 chains), ``vt-check`` (SLVT 2.10% of
101,000 cells), ``util-check`` (52.03%) and ``xcheck`` passed; the views
(GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF per corner, SDC per mode) were built and all read back (``views``, ``views-check``). The mean clock arrival at
SS rose from 280.7 to 294.4 ps at every register alike, which points to the
wider trunk; no run has separated it from the ECO's effect.

8 A1
====

The A1 stage ran on run 14's A0 final database beside A0's sign-off. It took
the same spare cells as run 13 (Change A: INV, NOR2 and a tie in group 52;
Change B: AOI21, INV, NAND2, two NOR2, OAI21 and ``spare_43_clk_flop_0``),
routed 28 nets and 32 window-edge nets, and wrote its final database, DEF
(121 MB, against 64 MB in run 13) and GDS before extraction. ``make
a1-count`` passed (3 and 7 spare cells against 30, nothing added, moved,
resized or re-mastered) and ``make device-compare`` found 0 differences on
20 device layers.

Its sign-off had passed size, placement, structure, grid, bench (12 runs of
the A1 bench), design, crossings, macros, coverage, frozen, parasitics,
corners, power, ir and gatesim (24 of 24), and failed slack (-310.6 ps at SS, A0's paths), electrical (A0's
misses) and lvs (8 shorts in A0's ECO strip), when work stopped; the other
checks and A1's own checks had not ended.

Each change alone, connected on run 12's A0 database before routing
(``make a1-proof-a``, ``a1-proof-b`` at commit ``d250738``), passed sign-off's
``rtl`` check against A0's RTL with its own patch:

======  ==========================  ==========  =================  ===============
change  register next states        outputs     macro inputs       random runs
======  ==========================  ==========  =================  ===============
A       14,381 of 14,998 proved     588 of 588  1,722 of 1,731     0 differences
B       14,411 of 14,998 proved     588 of 588  1,726 of 1,731     0 differences
======  ==========================  ==========  =================  ===============

The random runs are 64 runs of 20,000 cycles each, which cover the points
that the proof leaves. The proofs have not run on run 14's A0 database.

9 Scripts
=========

The build started at commit ``9f49f57``. Before its ECO stage began, the
checkout moved to ``9b75ff6`` (the ECO's lock, the per-change proof and the
A1 stage's switches), which changed no script of a stage that had run. After
GRT-0116 it moved to ``13b45bf`` (the ECO's congested route), and ``make
signoff`` was started again: every stage up to detailed route was up to
date by the content of its inputs, so the ECO, final, A1 and sign-off stages
ran on the scripts of commit ``13b45bf``. The layout picture is
``14_routed.png`` (routed, supply straps and fill hidden), and the README's
``irp_plan.png`` is this run's placement.
