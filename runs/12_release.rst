.. ============================================================================
.. 12_release.rst
.. Bump-aligned grid, leaf chains, balanced port registers
.. ============================================================================

===================================================================
Run 12: bump-aligned grid, chains by leaf and balanced port clocks
===================================================================

1 Run
=====

Run 12 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from an
empty ``build/irp``, started at commit ``bacc7f7``. The RTL is that of commit
``11798ac``. Later commits changed only stages that had not yet started when
they landed, so every stage ran on the scripts of the commit named in this
record's last section. The changes against run 11 are:

* The outline is fixed at the specification's core of 185.76 um in a die
  of 190.08 um (runs 10 and 11 derived 186.84 um from their synthesis).
* The supply grid follows the bump map (section 2).
* The chains are stitched again by clock leaf after the tree, and the
  tree's hold margin is 10 ps instead of 15 (section 3).
* Early and late port registers are drawn to the mean clock arrival
  (section 3).
* Global-route setup repair has a 15 ps margin, and the clock port net has
  the default routing rule, so that the trunk no longer turns on M7 beside
  the ``clk`` pin.
* The ECO stage is in the chain between detailed route and final.

2 Supply grid
=============

Runs 10 and 11 fed VDD from 9 bumps and VSS from 16, with 1.6 um M8 and M9
straps on a 21.6 um pitch, and three VDD pads lay over no VDD strap. Each
rail now has 16 bumps on a 4 x 4 grid at 50 um, with VSS half a pitch away
in both directions. M9 holds groups of four 2 um straps 6.25 um apart under
each bump column of their rail, and M8 alternates 2 um straps of VDD and
VSS every 3.125 um. Over every macro, M5 and M6 run at 1.08 um and M7 at
2.16 um, because a buffer macro draws about 5.5 mW on 281 um2 and its M4
supply pins reach only the M5 straps above it. The grid generator dropped
straps of one net closer than 6.25 um, which set the M9 group pitch.

Sign-off's ``ir`` check stopped on the placed database ("extraction found
no routed net"), because its power needs routed nets. The grid was
therefore judged first with ``scripts/grid_drop.tcl``, which takes the
instance power of run 10's sign-off report by name, adds the locked macro
power and feeds each rail at the bump points. On run 10's final database
with run 10's sources it reads VDD 15.00% (105.0 mV), as sign-off did.

The table gives the drop by rail.

==========================  ========  ========  ========================
database and grid           VDD       VSS       check
==========================  ========  ========  ========================
run 10 final, old grid      15.00%    5.5%      sign-off ``ir``
run 10 final, old grid      15.00%    --        ``grid_drop.tcl``
run 12 placed, new grid     1.06%     0.85%     ``grid_drop.tcl``, 107.9 mW
one bump a rail (planted)   17.57%    12.60%    ``make drop-check-bad``
run 12 final, new grid      1.85%     1.43%     sign-off ``ir``, 123.4 mW
==========================  ========  ========  ========================

3 Clock tree and chains
=======================

``flow/scan_restitch.tcl`` orders the ``clk`` flops leaf by leaf in 30
lanes and cuts them into 15 chains of 997 or 998 flops, with the 215 ``pclk``
flops on chain 15. Links that cross a leaf fell from 7,968 to 1,861 of
15,160. On run 11's tree the restitch alone took hold cells from 10,396 to
8,185; the remaining same-leaf links had 10 to 15 ps of hold slack at FF
before repair, so the tree's margin now equals the 10 ps of global route.

``flow/port_balance.tcl`` measures each port register's clock arrival as
sign-off does and adds delay buffers in front of early groups (22 buffers
in 11 groups here).

==================================  ===============  ===============
figure                              run 11           run 12
==================================  ===============  ===============
hold cells after the tree           10,396           3,275
instances added by the tree stage   12,543           5,429
setup WNS after the tree            -0.6 ps          0.0 ps
hold worst at SS / FF, tree         +35.5 / +13.4    +20.9 / +8.7 ps
port registers, worst at SS         -65.4 ps         -93.1 to -25.7 ps
port registers, worst at FF         -43.2 ps         -61.0 to -21.3 ps
latest sink, estimated              349.1 ps         352.3 ps
==================================  ===============  ===============

4 Route
=======

Global route had no overflow. Setup read -107.8 ps before repair, on the
retry read from table copy 0 into the address of copy 1, and -8.2 ps
(TNS -43.0 ps) after it, on list pick registers; the stage-5 compare slack
read +84.3 ps (run 11: +86.4 ps at global route, +117.2 ps routed).

Detailed route ran 75 minutes. Its marker counts were 21,147, 3,340 and
2,159 after iterations 0 to 2, 48 after iteration 3, and 0 at the end (run
11: 7 at the end). The clock port net at the default rule left no marker at
the ``clk`` pin.

The ECO stage then repaired the routed database with extracted parasitics.
It found 57 nets whose wires ended on a router window edge without pin
access and freed them with the 156 changed cells and their neighbours, so
its detailed route ran without DRT-1231.

=================================  ===================  ===================
figure                             routed               after the ECO
=================================  ===================  ===================
setup WNS / TNS at SS              -12.4 / -66.9 ps     -7.8 / -44.3 ps
hold worst at SS / FF              +9.1 / -18.1 ps      +16.1 / +4.9 ps
cells changed (new, moved,         --                   156, with 449
resized or rewired)                                     neighbours
nets routed again                  --                   1,035
router markers                     0                    0
stage time                         75 min               47 min
=================================  ===================  ===================

The ECO inserted 34 hold buffers and resized 26 cells, but could not close
setup: buffering on the routed database stops on the stored global route
(RSZ-0074), so only sizing and pin swaps are used. The remaining setup
misses are list slot metadata, the list pick and two crossbar output
registers. The stage-5 compare slack read +132.0 ps routed. The final
database holds 106,067 instances with fill aside (run 11: 113,351).

5 Sign-off
==========

``signoff run signoff/irp.toml --record`` ran in both modes on the final
database (1 h 6 min at eight workers) and ended in SIGNOFF FAIL. It read the
pending list of run 11, which still had rows for gatesim, routing, ir and
record; those four checks failed only with "remove the row", and the rows
are now removed. The table gives the checks that changed from runs 10 and
11.

===========  ====================================  ==================================
check        runs 10 and 11                        run 12
===========  ====================================  ==================================
ir           VDD 15.0%, VSS 5.5%                   VDD 1.85% (12.9 mV), VSS 1.43%
gatesim      reset_core scan-mode case fails       24 of 24 runs pass
routing      3 markers at the clk pin (run 11)     passed, 0 router markers
drc          2 markers at the clk pin (run 11)     2 markers of M6.W.3 on the trunk
lvs          passed (run 11)                       passed
clocks       port skew 57.9 ps (run 10)            port skew 31.9 ps; clock-pin slew
                                                   89.2 ps at TT on one spare pclk flop
slack        setup -10.3 ps, hold -2.0 ps at FF    setup -7.8 ps (12 endpoints), hold
             (run 11)                              -7.1 ps at FF (54 endpoints)
record       no ``runs/signoff.csv``               written, 15 figures
===========  ====================================  ==================================

Coverage (99.2% of lines, 99.0% of branches), mutants (30 of 30 and 20 of
20), equivalence, ``rtl`` (592 of 47,031 points rest on random cycles),
crossings, structure, electrical, constraints, size, placement, macros,
grid, power, corners and parasitics passed.

The two DRC markers lie on an M6 segment of the clock trunk near the north
edge: the trunk rule doubles the M6 width, and M6, like M7, forbids a
vertical width that is an even multiple of its minimum. The deck ran on 80
of 400 windows, so other trunk segments may carry the same fault. The
trunk rule needs the default width, or an odd multiple, with double
spacing; that change has not been run.

The hold misses are input paths from ``est_i`` into registers that the port
balance clocks up to 25 ps later. The ECO stage's own timing read FF hold
at +4.9 ps there, 12 ps better than sign-off.

The hold cells fell from 10,363 (run 10) to 3,310, and their power from
0.56 to 0.40 mW; the block draws 123.4 mW as before, so the drop change
comes from the grid.

``make signoff`` then ran the own checks on the final database, and all
passed (the same targets had also run beside the sign-off command, for the
figures): insertion delay 345.9 ps with the
routed SPEF (limit 350, worst ``u_buf.wt_data_q[481]``), spare cells 8 of 8
(2.41% of 106,067 instances, farthest row point 14.5 um), scan shift through
all 16 chains, SLVT 1.80% of cells, starting utilization 52.03% (60.2%
final), and the four-state reset run all passed.

6 Scripts
=========

All stages of run 12 ran on the scripts and configuration of commit
``9dc1e3a``: each later commit changed only stages that had not started, or
files that run 12 did not read.
