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
