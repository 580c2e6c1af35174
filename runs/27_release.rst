.. ============================================================================
.. 27_release.rst
.. Layout with macro clocks fed by slack and the estimate pins moved east
.. ============================================================================

=====================================================================
Run 27: macro clocks fed by slack, estimate pins east of the tables
=====================================================================

1 Run
=====

Run 27 began as ``make dft NUM_THREADS=8`` in a clean checkout of
``03ee697`` with an empty build folder, on the AMD EPYC machine (15
cores), at 11:43. Its synthesis and placement repeated run 25's figures
(placement -2.5 ps, TNS -11.3 ps). Five trials of the clock tree stage
(section 2; the last from the floorplan on) ran in copies of that build folder, and the chosen changes
were committed as ``42313c5``. The release build is
``make -k -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout
of ``42313c5`` whose build folder was filled by ``make route-global
NUM_THREADS=8`` on the same files from 13:56 (synthesis reused, by its
hash, from the first build); it went on from detailed route at 14:48.

2 Cause and trials
==================

Runs 25 and 26 lost their timing to wires that global route made long,
not to logic: an ``est_i`` hold buffer (HB4xp67) drove 36 to 44 fF and
table copy 2's address drivers 46 to 56 fF, though each cell stood a few
um from its load. All 768 ``est_i`` pins stood on the north edge between
x = 64.1 and 111.2 um, the first 4 um above table copy 2 (x 51.6 to 68.3
um), whose pins face east into the same corner. Their input buffers, hold
buffers and registers, and the copy's address logic, filled it, and the
router detoured their wires.

The macros' clocks were the second cause. Each macro clock buffer hung on
the net above its nearest leaf buffer. With ideal clocks at placement the
macros' read paths had 20 to 77 ps of setup slack and their input paths 40
to 446 ps, so a macro clocked after its capture registers fails first; run
25's routed table macros were clocked up to 140 ps after them.

Trials, each from the same ``4_dft.odb``, judged at global route (setup at
SS, ps; the clock tree figures are the stage's own estimate):

==================================  ==========  ============  ===========  ======
trial                               tree WNS    route before  route after  hold
==================================  ==========  ============  ===========  ======
run 25 (no change)                  -2.1        -340.7        -40.3        -9.5
A: channel taps, taps at their      -1.3        --            --           --
sinks' middle, table macros fed
by the nearest tap
B: as A, macros fed as before       -0.5        --            --           --
C: as B, each macro clock buffer    -0.5        -306.6        -537.5       -97.0
moved up to its tap by slack
D: as C, up to the branch net       -2.1        -328.9        -349.3       -153.8
E: as D, ``est_i`` pins east of     -11.1       -148.6        -17.1        +15.1
the table macros (``42313c5``)
==================================  ==========  ============  ===========  ======

A and B have no global route: the stage stopped in both on a file left
out of the copied build folders, and B's second start was stopped to free
the cores for D. B was read only for its macro clock arrivals: table copy 2 at 370.5 ps against 328.3 ps when fed from a
tap. C and D showed the long wires of runs 25 and 26 after repair (C:
``est_i[60]`` -537.5 ps through an HB4xp67 driving 43.6 fF, table copy 2
``addr_in[1]`` -404.9 ps through an AO21x1 driving 56.2 fF at 2 um from the
pin). E moves the pins; its placement reads worse than run 25 (-22.1 ps on
220 list endpoints against -2.5 ps), but global route before repair reads
-148.6 ps with a total of -73,507 ps (run 25: -340.7 ps, -562,570 ps), and
after repair -17.1 ps on 70 list endpoints with a total of -337.9 ps, the
best of any run on the fixed RTL (run 24: -61.5 ps, run 25: -40.3 ps).

The changes of ``42313c5``:

- ``flow/floorplan.tcl``: the ``est_i`` pins are kept on the north edge
  from one channel east of the table macros (x 76.3 um) to the core's
  east end; place_pins put them between 76.3 and 124.6 um.
- ``flow/cts.tcl``: each channel between table macros has a tap of its own
  in each grid row it crosses (run 26), each tap stands at the middle of
  its sinks away from the macros, and a tap left with no sink is removed
  (``clk_tap_0_3``).
- ``flow/cts.tcl``: once the clocks are propagated, each macro clock buffer
  moves to the net, from its square's branch net down to its feed, that
  gives the best of the worse of two setup slacks, the paths launched at
  the macro's clock pin and the paths that end at its inputs. In run 27 it
  moved 11 of the 12 read-clock buffers, 46.9 to 109.0 ps earlier; table
  copy 1 (read 14.4 ps, inputs -11.4 ps) kept its feed.

3 Timing to global route
========================

=============================  ============  ============  ============
stage                          run 25 WNS    run 27 WNS    run 27 TNS
=============================  ============  ============  ============
placement                      -2.5          -22.1         -1,623.3
clock tree                     -2.1          -11.1         -387.6
global route, before repair    -340.7        -148.6        -73,507.4
global route, after repair     -40.3         -17.1         -337.9
=============================  ============  ============  ============

After repair every unit but the list manager met setup at global route;
the list manager failed 70 endpoints at -17.1 ps at worst. Hold read +15.1
ps, with no overflow. The tree stage's estimate of the latest register
clock was 353.3 ps (``xb_flit_o[118]``), over the 350 ps limit of
``insertion-check``, which reads the final database.

4 Detailed route
================

Detailed route (14:48 to 15:44) read -27.4 ps at SS on extracted wires,
with a total of -979.2 ps, all in the list manager (111 endpoints), and
hold +16.1 ps at SS. Every other unit met setup; the table and buffer
macros' paths had +12.4 and +70.9 ps. The router left 17 markers:

- 9 on ``clk_branch_1_0_out``, the south-east branch net of the trunk, which
  now also feeds the clock buffers of buffer macros 4 to 8. It carries the
  trunk's wide rule (five times the minimum width, double spacing), and
  its new spurs on M6 short to or crowd the supply straps and buffer macro
  5 at x 110 to 125 um, y 32 to 36 um;
- 8 on nets of table copy 2's pin face over the macro (x 52 to 68 um,
  y 142 to 148 um), against the straps.

5 ECO
=====

=========  =============  ============  ============  ============
step       setup SS (ps)  TNS (ps)      hold SS (ps)  hold FF (ps)
=========  =============  ============  ============  ============
before     -27.4          -979.2        +16.1         -10.1
in place   -5.5           -7.9          +16.2         -5.1
legal      -16.4          -48.0         +23.0         +7.1
sizing     -15.6          -38.5         +23.0         +7.1
skew       +1.3           0.0           +5.2          -4.4
after      -15.7          -177.5        +2.6          -6.8
=========  =============  ============  ============  ============

The ECO stage (15:44 to 16:36) resized 59 cells for setup and 11 for
slew, swapped 113 clock cells' Vt, put 12 skew buffers on clock leaves
and made 34 buffers delay cells in place; legalization moved 8 cells more
than 5 um (9.2 um at most). Its route of 2,999 nets left 15 markers on 7
nets (``clk_branch_1_0_out`` and six nets at table copy 2), and
extraction read -15.7 ps at SS and -6.8 ps of hold at FF.

The hold misses at FF after the ECO, read by hand on ``5_eco.odb`` with
its SPEF (the fast corner alone, the functional SDC):

=====================================  ========
endpoint                               hold FF
=====================================  ========
``u_list.g_pick[4].state[33]`` SI      -7.5
``u_list.g_pick[7].state[2]`` SI       -2.9
``ir_flit[106]`` D                     -2.1
``ir_flit[139]`` D                     -1.6
seven more ``ir_flit`` D               -0.9 to 0.0
=====================================  ========

The first is a scan link (``g_pick[2].state[27]`` QN straight to the SI
pin) whose capture register the skew step clocked later (199.2 ps against
159.1 ps at FF). No cell lies on such a path for the fix stage to slow.

6 Fix stage
===========

The fix stage (from 16:36) swapped 7 cells to SLVT for setup, which
brought setup at SS from -15.7 ps to 0.0 ps (its own reading, with the
ECO's SPEF). Its hold step found 8 endpoints under 5 ps at FF and slowed
no cell: the worst, -6.8 ps in its reading, is the scan link into
``u_list.g_pick[4].state[33]``, which has no cell between the two flops.
Hold at FF therefore stayed at -6.8 ps. It then routed the 7 marker nets
and 37 nets on the windows' edges again; that round was still routing
at 17:05, when this record was written, so its markers and the stage's
extracted figures are not known here.

Commit ``b0d0dbf`` adds a step to the fix stage: an endpoint still under 0
ps of hold at FF gets an HB1xp67 in front of its pin, kept only where its
hold improves, setup at SS keeps its target and the endpoint's own setup
slack stays over it, and the new cells are legalized with every other cell
locked. The fix stage ran again with it in this build folder (``e7adc2a``),
and it put the two cells before the two scan links
(-6.8 to +3.5 ps and -1.9 to +10.0 ps), which left hold at FF at +0.8 ps
in its own reading. Its first route round (7 marker nets and 37 nets on
the windows' edges) left 48 markers, 10 of them on
``clk_branch_1_0_out`` and the rest on table write data and scan nets at
table copy 2. The stage was stopped in its second round; the final stage,
A0 sign-off and A1 did not run on run 27.

7 Open
======

- The markers on ``clk_branch_1_0_out``: the macro feed step lets a macro
  clock buffer hang on a branch net, whose wide rule then runs to it.
  ``f1d4a7c`` gives such buffers a feed buffer beside the branch instead;
  run 28 (``28_release.rst``) is the layout with it.
- The tree stage's estimate of the latest register clock, 353.3 ps, is
  over the 350 ps limit of ``insertion-check``, which reads the final
  database.
