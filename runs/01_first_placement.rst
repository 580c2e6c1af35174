.. ============================================================================
.. 01_first_placement.rst
.. First placement of the full RTL
.. ============================================================================

==================================
Run 1: first placement of the RTL
==================================

1 Run
=====

The first RTL that elaborated in full was taken through ``make place`` with
``N_INT`` = 2 and eight threads. Synthesis used the three Vt flavours, the
default ABC mapping for a 1000 ps target and no adder map. The figures are
from the slow corner with ideal clocks and placement parasitics. The SRAM
figures rest on typical-only views and are estimates.

2 Results
=========

The table below gives the main figures of the run.

=============================  ==========
figure                         run 1
=============================  ==========
cells at synthesis             57,483
standard cell area, synthesis  8,257 um2
core side                      170.64 um
instances after placement      74,302
cell area after placement      10,367 um2
setup WNS                      -1016.4 ps
setup TNS                      -1,603,946 ps
stage 5 compare slack          -85.7 ps
worst hold (SS, ideal clocks)  +9.3 ps
SLVT share                     0.0%
=============================  ==========

The worst slack by unit, from ``3_place_units.rpt``, is listed below.

============  ==========  ==================
unit          worst ps    failing endpoints
============  ==========  ==================
irp_regs      -1016.4     186
irp_list      -1008.4     5585
irp_est       -960.6      32
irp_sel       -697.4      738
fakeram       -142.3      18
irp_rt        -65.6       1
irp_link_rx   -54.1       27
irp_xb_tx     -43.6       22
============  ==========  ==================

3 Diagnosis
===========

The worst path starts at ``free_vc[1]_reg``, runs through the slot pick of the
list manager and an event strobe, and ends in the increment of
``u_regs.counter[221]_reg``. It has 45 cells. The last 470 ps are a ripple
carry of OR5 gates in the 32-bit counter::

     2    1.6   29.3   61.9 1493.8 v _064135_/Y (OR5x1_ASAP7_75t_L)
     2    1.5   28.5   62.2 1555.9 v _064139_/Y (OR5x1_ASAP7_75t_L)
     5    4.3   53.9   78.2 1634.1 v _064143_/Y (OR5x1_ASAP7_75t_L)
   ...
                            1957.5   data arrival time
                            -1016.4   slack (VIOLATED)

The stage 5 compare shows the same pattern. Each weight compare is a chain of
MAJ cells, one per bit, ahead of ``u_tie_nonmin`` and ``u_tie_final``. After
the final tie-break, 330 ps of request logic remain before
``u_sel.speculative_q[84]_reg``.

Two causes are in the flow. Adders and comparators were mapped as ripple
carries, and the ABC script did not restructure for depth. The rest is in the
RTL: the counters increment from a strobe that is not registered, the list
manager picks a slot and its metadata in the cycle that the free VC is known,
and the request logic uses the compare result in the same cycle.

4 Fix
=====

Synthesis now maps carries to a Kogge-Stone prefix tree, and ABC runs three
rounds of depth restructuring before sizing (``flow/abc_speed.script``). A
trial of that script with all three flavours gave 70% RVT and 11% SLVT cells,
because ABC takes the slowest cell of equal area off the critical paths, so
mapping now uses LVT alone. SLVT comes only from the Vt swap of a setup repair
that was added after ``repair_design``. These go into run 2.

For the RTL, the counter strobes should be registered and the list pick split
over two cycles or narrowed. The request logic after the final tie-break must
shrink to leave the 100 ps that the respin needs on stage 5, because the
compare, VC assignment and request share one cycle.

5 Not checked
=============

Global route was not run on this placement. The scan chains are not stitched,
so every scan input still takes its own flop's output.
