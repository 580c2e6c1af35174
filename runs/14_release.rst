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
* The ECO stage's setup repair may swap an LVT cell for its SLVT twin
  (section 3).
* The clock trunk takes a width of 0.160 um on M6 and M7 (section 4).
* A register clock pin on a long upper clock net gets its own buffer
  (section 4).
* The A1 stage writes its final database, DEF and GDS before extraction
  (section 6).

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
took this change before its ECO stage started (section 8).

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
