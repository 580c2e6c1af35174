.. ============================================================================
.. 25_release.rst
.. Layout of the parity and grant timing change
.. ============================================================================

======================================================
Run 25: layout of the parity and grant timing change
======================================================

1 Run
=====

Run 25 is ``make -k -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean checkout with an empty build folder and the locked limits beside it,
on the AMD EPYC machine of run 24 (15 cores). It started at 03:52 at commit
``46ec36f``. Two later commits were checked out in it while A0's flow ran:
``fa892d3`` (A1's ECO script and the starting utilization in
``signoff/pending``) and ``364e08b`` (the full buffer run of the bench).
Neither changes an input of A0's flow stages, which all ran on the inputs
of ``46ec36f``.

The run was stopped at 07:43 in the fix stage's second routing round
(section 6), because no move of that stage could bring setup near zero and
the sign-off of either level would not have ended within the session. No
sign-off ran, and A1 was not built.

==================  ========  =======
stage               finished  minutes
==================  ========  =======
synthesis           03:55     3
floorplan           03:55     1
placement           04:11     16
spare cells, chains 04:13     1
clock tree          04:34     21
global route        05:13     39
detailed route      06:06     53
ECO                 06:54     48
fix (stopped)       07:43     49
==================  ========  =======

Placement, the clock tree, global route and detailed route shared the
machine with the equivalence runs, the function checks and a CI rehearsal
(section 7), so their times are longer than run 24's.

2 Cause and change
==================

Every endpoint that failed after run 24's fix stage (-22.9 ps at SS) was a
route kind bit of a list register fed from table copy 1: the 64-bit parity
tree on the macro output (about 230 ps) decided ``route_written.kind``,
which then passed the forwarding, after-pick and pick multiplexers of the
list (about 230 ps more). The next worst, -1.9 ps, ran from ``sa_gnt_i``
through ``b_live`` and ``store_bypass`` into the compares of the other
request item. Commit ``46ec36f`` changes the structure, not the behaviour:

- ``irp_rt`` gives the list the kind of the result for a passing and for a
  failing parity and the parity outcome alone. ``route_written`` carries
  the passing kind, and each list register that takes this cycle's route
  (slot metadata, P and F of each VC, the two newest records) replaces its
  kind last when the parity failed, from a flag that follows the same
  choices as ``after_rewind``, ``after_pick`` and ``after_hold``.
- ``irp_sel`` forms the other request item as if the compare stage were
  not live, since it counts only then.

A Yosys equivalence run of the whole flattened design against the previous
commit (``equiv_make`` with the reworked intermediates left unmatched,
``equiv_simple``, ``equiv_status -assert``) proved all 39,490 matched
points equal at N_INT = 2 and all 37,433 at N_INT = 1. With the F flag of a
rewind changed to compare the grant slot instead of its successor it left
16 points unproven (the F kind bits of the eight VCs), as it must. The
script was run by hand and is not part of the project.

3 Synthesis and floorplan
=========================

Synthesis gives 92,604 cells (Yosys ``stat``, macros included; run 24
92,663), the same 15,337 flops, and 11,877.3 um2 of cell outlines::

    Outline: cells 11877.3 um2, macros 6741.5 um2, core 185.76 um square, 54.0% utilization

The starting utilization reads 53.96% in ``util-check`` (54.02% in run
24) and 54.0% in ``floorplan-check``; ``signoff/pending`` lists the new
figure under its own-check key (commit ``fa892d3``).

4 Timing to detailed route
==========================

Setup at SS with 30 ps uncertainty, from each stage's summary:

=============================  ============  ============  ============
stage                          run 24 WNS    run 25 WNS    run 25 TNS
=============================  ============  ============  ============
placement                      -1.5          -2.5          -11.3
clock tree                     -23.3         -2.1          -4.4
global route, before repair    -221.0        -340.7        -562,570.5
global route, after repair     -61.5         -40.3         -2,227.3
detailed route, extracted      -71.3         -66.4         -11,233.8
=============================  ============  ============  ============

The change did what it was for: after the global-route repair the list
manager failed 244 endpoints at -25.3 ps against run 24's -54.5 ps, and
total negative slack fell from -17,360 ps to -2,227 ps. The worst endpoint
after repair was in the estimate unit (``u_sel.class_inverse_q[1]`` to
``u_est.weight_q[23]``, -40.3 ps), launched at 382 ps and captured at
262 ps of clock arrival.

Detailed routing then read -66.4 ps and left 10 router markers, all within
x 66.8 to 67.5 um, y 167 to 178 um, on the east edge of table copy 2
(which ends at x 68.3 um, y 187.6 um), just south of where ``est_i``
inputs enter at the north edge. The worst endpoint was
``pick_meta[208]`` from table copy 2's read data, with the macro clocked
at 387.5 ps and the capture register at 247.2 ps.

5 Clock arrivals
================

The routed tree is later in the north-west quadrant than run 24's. Late
(derated) clock arrival at every register and table macro clock pin of
the routed databases, at SS, mean and latest in each of 16 squares of 47.5 um
(north at the top)::

    run 24                                      run 25
    279/293  327/341  294/303  291/297          335/379  381/403  290/300  289/296
    313/339  325/362  296/304  293/300          352/407  370/408  290/299  292/300
    320/335  310/330  315/325  309/322          343/369  333/344  314/336  315/343
    310/335  299/321  307/341  299/320          338/355  316/351  318/359  295/314

All 15,700 of these sinks: run 24 219.5 to 361.7 ps (mean 308.0), run 25 229.4 to
408.0 ps (mean 321.8); 2,804 sinks are over 345 ps against 15. The clock
tree stage's own estimate read 348.9 ps at most (run 24 340.3 ps), so the
lateness came with the routed clock wires: on the path to the latest sink
(``u_rt.skid_route_q[9]``) the tap ``clk_tap_1_2`` drives 84 um of wire
(92 ps), and the next buffer, ``clkbuf_3_6``, reaches the leaf buffer
with a 60 ps slew. The table macros, in that quadrant,
were clocked at 337 to 389 ps (run 24 272 to 339 ps). The readings come
from a script run by hand on ``5_route.odb`` with its SPEF.

The latest sinks sit in the two 8 um channels between the table macros,
which face the macros' pins: 343 sinks there in run 25 (mean 352.0 ps,
latest 408.0 ps) against 258 in run 24 (mean 311.6 ps, latest 361.7 ps,
also run 24's latest sink). The tap of their grid square stands east of
the next macro (``clk_tap_1_2`` at x 71.9 um for sinks at x 49 um), so
each leaf tree there reaches its sinks across or round a macro.

6 ECO and fix stages
====================

The ECO stage (06:06 to 06:54) read the routed database at -66.4 ps with
hold at -48.8 ps at FF. It split 8 clock leaves, made 57 clock buffers
SLVT for the insertion target of 345 ps and left 904 sinks over it, then
reached +8.0 ps by sizing in place and -12.1 ps after legalizing its hold
buffers and larger cells::

    before   setup   -66.4 ps  tns   -11233.5 ps  hold ss  -16.9 ps  hold ff  -48.8 ps
    in_place setup     8.0 ps  tns        0.0 ps  hold ss    5.9 ps  hold ff  -38.8 ps
    legal    setup   -17.5 ps  tns     -624.2 ps  hold ss   24.7 ps  hold ff    7.0 ps
    sizing   setup   -12.1 ps  tns      -79.5 ps  hold ss   24.7 ps  hold ff    7.0 ps

Its incremental global route left an overflow of 15, and after its
detailed route and extraction::

    after    setup  -593.4 ps  tns    -7575.8 ps  hold ss    7.5 ps  hold ff   -5.6 ps
    legalized_um      22.5 (181 cells over 5 um)
    groute_overflow   15
    rerouted_nets     8554
    drc_violations    50

The 50 markers (20 shorts, 20 spacing, 10 cut and end-of-line rules) lie
within x 60 to 80 um, y 160 to 190 um. The worst paths are ``est_i`` inputs
into ``u_est.est_q``: on ``est_i[623]`` the port (74.6, 190.0 um) drives a
new hold buffer placed at (73.6, 166.3 um) through 39.0 fF, and that buffer,
an HB4xp67, drives 40.6 fF to the hold buffer of the global-route stage at
(70.9, 185.8 um) with an 800 ps slew::

    est_i[623] (in)                      39.0 fF  124.4  139.1  1000.3
    hold28031/Y (HB4xp67_ASAP7_75t_L)     40.6 fF  800.0  388.9  1389.2
    hold25930/Y (HB4xp67_ASAP7_75t_L)      4.1 fF  109.2  384.9  1774.0
    input1229/Y (HB2xp67_ASAP7_75t_L)      1.5 fF   36.8   64.4  1838.4
                                                           slack  -593.0

Some 200 um of wire for a 24 um span points at routes round the congested
spot. The hold misses on these inputs (-48.8 ps at FF before the ECO,
against -26.7 ps in run 24) follow from the late clock of the ``est_q``
registers in the north (section 5).

The fix stage (06:54 to 07:43) swapped 247 cells for setup in two rounds,
among them the hold buffers of those inputs, and 16 drivers for slew, with
no hold move left at FF::

    before   setup  -589.7 ps  tns    -7405.9 ps  hold ss    7.5 ps  hold ff   -5.6 ps
    swapped  setup  -417.5 ps  tns    -2862.4 ps  hold ss    7.5 ps  hold ff   -5.6 ps

Its first routing round (37 marker nets and 34 nets on window edges, 38
minutes) left 11 markers at x 66.9 to 67.6 um, y 165.3 to 179.4 um, and the
run was stopped in the second.

7 Checks beside the run
=======================

- Function checks on ``46ec36f`` (``make function``, five threads): lock,
  design, bench 16 of 16, coverage and mutants passed; the mutants left
  one control mutant alive (slot 46's store, 19 of 20 control). On
  ``364e08b``, with the full buffer run, they catch 30 of 30 and 20 of 20.
- ``make check`` through ``.ci/run`` in a clean clone of ``364e08b`` passed
  (05:24 to 05:53, beside this run).
- A1's ECO script of ``fa892d3`` ran on run 24's A0 database, outside this
  build: change B found its decode and read gate and took 6 spares of group
  49, and the ECO routed with 0 markers and 0 antenna violations (setup
  -23.1 ps against A0's -22.9 ps). Sign-off's ``rtl`` on change B alone
  connected on that database passed (7 of 7 items). With the STATUS word
  set to 0x015 the script stopped on the decode.

8 Not done
==========

Neither level was signed off, A1 was not built on this run, and the views,
own checks and pictures of the final database were not made. The cause of
the late north-west tree was not isolated: its taps drive about as many
sinks as in run 24 (tap 1,2: 757 against 823; tap 0,3: 125 against 23), and
the trunk and tap nets have about the same lengths. ``25_routed.png`` shows
the detailed-routed database (``5_route.odb``), drawn by
``flow/picture.tcl`` with ``PICTURE_STAGE=5_route`` and reduced to 320
pixels and 32 colours.
