.. ============================================================================
.. 15_eco.rst
.. ECO stage with clock changes and hold repair in place, both levels
.. ============================================================================

======================================================================
Run 15: the ECO stage changes the tree and repairs hold in place
======================================================================

1 Run
=====

Run 15 continues run 14's release build folder. Only ``flow/eco.tcl``
changed (commit ``78301cc``), so ``make final NUM_THREADS=8`` found the
synthesis, floorplan, placement, scan, tree, global-route and detailed-route
databases up to date by the content of their inputs (they are run 14's, on
the scripts of commit ``13b45bf``), and ran the ECO and final stages again.
``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at commit
``84855f2`` (which differs from ``78301cc`` only in the pending list and
the new ``make final-report`` target) then found A0 up to date, ran the
sign-off command and the own checks on A0's final database, and built and
judged A1 from it. The run
is not one build from an empty folder: that would take about six and a half
hours, more than a working session, and the stages before the ECO have not
changed since run 14, which started empty.

2 What run 14 left and what the ECO now does
=============================================

Run 14's sign-off failed slack, electrical, routing, drc, lvs and clocks,
and ``make insertion-check`` failed. The causes, read from run 14's
routed database (``5_route.odb`` and its SPEF, SS and FF loaded, SDC read
after the SPEF):

* Clock slew. The 12 pins over 60 ps at TT are the sinks of one leaf net,
  ``clknet_1_0__leaf_clk_tap_0_3_out``: a BUFx8 at (25.0, 152.6) um drives
  two spare flops beside it and seven ``u_rt`` registers and two spare flops
  some 22 um east. The router took the net 137 um round (M5 69.9 um, M3
  34.6, M4 19.6, M2 10.4, M6 2.1) for a span of about 28 by 14 um; the slew
  at SS grows from 44.3 ps at the buffer to 113.5 ps at the far registers,
  with 35.5 ps of wire delay and 18.9 fF of wire.
* Insertion delay. 666 clock sinks were later than 345 ps at SS, the latest
  ``ir_flit[359]_reg`` at 370.4 ps, behind clock gate
  ``u_link_rx.u_icg_ir.u_cell`` (98.8 ps) and a BUFx12f leaf (57.1 ps).
* Hold. Of the 495 endpoints under +5 ps at FF, 255 are ``u_est.est_q``
  registers behind ``est_i`` and 163 ``ir_flit`` registers behind
  ``lnk_flit_i``; 24 are table macro pins. The input registers are clocked
  about 80 ps after the mean arrival that the port budgets start from
  (351.5 against 271.6 ps at SS for ``u_est.est_q[437]``), so each input
  path already carries an HB4xp67 and a BUFx2. The 72 hold buffers that
  run 14's ECO added near them were legalized up to 21.9 um away.
* Setup. The worst routed path starts at table copy 1, clocked at 360.3 ps,
  and ends at ``pick_meta[165]_reg``, clocked at 249.0 ps (-26.8 ps): the
  data path is SLVT throughout, and the 111 ps of skew is the tree's.

The ECO stage now does, in this order, before any timing repair and judged
on the SPEF alone:

1. Leaf nets whose far sinks' slew at SS exceeds the driver's by more than
   40 ps get a BUFx4 at the far sinks' centre. The wire's share of a slew is
   there at every corner, while the driver's share is judged at TT, for
   which the stage has no library.
2. While a clock sink is later than 345 ps at SS, the lowest LVT buffer or
   clock gate on its clock path becomes its SLVT twin. A Vt twin has the
   same footprint and pins (their LEF differs only in the implant layers),
   so it keeps its site and its wires, and the stage no longer counts a Vt
   swap as a changed cell.
3. A macro that starts a failing setup path may get an SLVT clock buffer,
   kept only where the total negative slack improves.
4. After setup repair (Vt swap, sizing, pin swap), a buffer on a hold
   path under +5 ps becomes the delay cell of the same or a smaller width
   (BUFx2 and HB2xp67 are both 0.270 um wide), where the endpoint's hold
   improves, the cell keeps 20 ps of setup slack and its loads see at most
   150 ps of slew. Such cells keep their sites and are locked in
   legalization; repair_timing adds hold buffers for what is left.

3 Trials on run 14's routed database
====================================

Each trial read run 14's routed database and SPEF on eight threads and
stopped after legalization (a copy of the stage with an ``exit`` there).

* Neighbours free. Cells within 8 um of a new or resized cell were left
  free and the rest locked (run 14's repair: 534 new or resized cells)::

      ECO: 534 new or resized cells, 33726 cells near them free, 66740 locked
      max displacement           20.8 u

  187 new cells still went more than 5 um, and the placer moved 34,260
  cells in all: the rows near the table macros' pins and the west pins are
  full, and the placer takes the nearest free site rather than pushing its
  neighbours. This was not kept.
* Clock changes on estimated wires. With ``estimate_parasitics -placement``
  called before the clock changes, 12 Vt swaps left all 666 late sinks as
  late as before: each swapped cell's nets were estimated again from
  placement and read later. On the SPEF alone one swap took
  ``ir_flit[359]_reg`` from 370.4 to 359.3 ps, and the clock gate's swap to
  340.3 ps. The clock changes now run before any estimate.
* A first hold loop kept the timer's path objects across swaps and crashed
  (``Signal 11`` in ``sta::Path::vertex``); the paths are now read out
  before any swap.
* With the clock changes on the SPEF: 70 clock cells made SLVT, 0 sinks
  later than 345 ps; setup repair to -12.4 ps; 379 buffers made delay cells
  in place; 108 hold buffers; hold at FF +5.0 ps before routing. With the
  in-place cells left free, legalization moved 201 of 568 free cells more
  than 5 um (up to 16.6 um): 127 new hold buffers and 74 input buffers
  that had been made delay cells in place and gave their sites to new
  hold buffers. Such cells are now locked too.

4 ECO stage
===========

The stage ran in 58 minutes (3,481 s) on eight threads. Its summary
(``build/irp/reports/5_eco_summary.txt``)::

    before   setup   -30.8 ps  tns    -3414.7 ps  hold ss    7.3 ps  hold ff  -21.4 ps
    in_place setup   -12.4 ps  tns      -48.6 ps  hold ss    0.9 ps  hold ff  -17.8 ps
    after    setup   -13.2 ps  tns     -238.2 ps  hold ss    7.9 ps  hold ff   -1.0 ps
    clock_splits      1
    macro_clock_swaps 0
    clock_vt_swaps    70 (0 sinks over 345.0 ps at SS)
    hold_swaps        379
    changed_cells     774
    legalized_um      19.6 (128 cells over 5 um)
    groute_overflow   0
    rerouted_nets     4537
    drc_violations    0
    antennas          0

and its log::

    ECO: clknet_1_0__leaf_clk_tap_0_3_out split, 9 sinks up to -22.6 ps over its driver's 44.3 ps go to eco_clknet_025026 at (46.9, 153.6) um
    ECO: 666 clock sinks later than 345.0 ps at SS, the latest at 370.4 ps
    ECO: 70 clock buffers made SLVT, 0 sinks still later than 345.0 ps
    ECO: hold round 1, 450 paths under 5.0 ps, 379 buffers made delay cells in place
    [INFO RSZ-0032] Inserted 108 hold buffers.
    ECO: 189 cells legalized, up to 19.6 um away, 128 over 5 um

=================================  ===================  ===================
figure                             run 14's ECO         run 15's ECO
=================================  ===================  ===================
setup WNS / TNS at SS, after       -310.7 / -4,517.1    -13.2 / -238.2
hold worst at SS / FF, after       +14.2 / +1.0 ps      +7.9 / -1.0 ps
clock cells made SLVT              --                   70
leaf nets split                    --                   1
buffers made delay cells in place  --                   379
hold buffers added                 72                   108
new cells legalized over 5 um      (up to 21.9 um)      128, up to 19.6 um
incremental global route overflow  4                    0
nets routed again                  5,998                4,537
router markers at the end          92                   0
stage time                         72 min               58 min
=================================  ===================  ===================

The router's markers went 7,319, 388, 154, 3, 1, 1 and 0 over its
iterations. The setup repair used Vt swaps, sizing and pin swaps
(``Resized 56 instances: 6 up, 0 up match, 0 down, 50 VT``); the macro
clock step found no macro left to speed up, since the insertion step had
already made the table copies' clock buffers SLVT. ``make final-report``
(new) reads the final database with the ECO's SPEF at SS: setup -13.2 ps,
TNS -238.2 ps, and a stage-5 compare slack of +123.2 ps.

The worst setup paths after the ECO run from ``u_rt.s2_target_q[0]``,
clocked at 322.3 ps, into ``u_list.g_slot[105].meta[21]``, clocked at
287.1 ps (-11.5 ps in a session on the ECO database): the tree's skew
between the route table and the list, as in run 14. The worst hold path at
FF is the scan link from ``spare_48_clk_flop_1`` to ``spare_49_clk_flop_1``
(-1.0 ps): the leaf split put the capturing flop behind the new buffer,
and the hold repair, which saw that net's wire estimated, left 1 ps short
of the extracted figure. The same session read 16 slew misses at SS, up to
329.3 ps against 320 ps, on the loads of ``net19234`` (``place19235``, a
BUFx2 at (89, 125) um whose 16 loads lie some 40 um west, behind 22.9 fF
of wire), ``net19261`` and ``hold23367``. The same reading on run 14's
routed database, before the ECO, gave the same pins up to 339.6 ps, so the
placement stage's buffering left them; the ECO stage has no slew repair.

5 Sign-off of A0
================

``signoff run signoff/irp.toml --record`` on A0's final database ended::

    SIGNOFF FAIL irp (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

===========  ===================================  ====================================
check        run 14                               run 15
===========  ===================================  ====================================
slack        setup -311.0 ps at SS (239           setup -13.2 ps at SS (55 endpoints,
             endpoints); hold passes              TNS -238.2 ps); hold -1.1 ps at FF
                                                  (2 endpoints), both modes
electrical   57 slew, 7 capacitance misses        16 slew misses at SS, worst 329.3 ps
             on ECO hold buffers                  against 320 ps (placement's net19234)
routing      92 markers, 30 shorts                passed: 0 violations, 0 shorts, 0 opens
drc          4 M6.AUX.3, 6 M6.S.1                 passed (80 of 400 windows)
lvs          6 shorts                             passed
clocks       slew 105.8 ps at TT on 12 pins;      slew 61.5 ps at TT on 3 pins;
             port skew 44.8 ps                    port skew 37.6 ps
ir           VDD 1.88%, VSS 1.43%                 VDD 1.88% (13.1 mV), VSS 1.43%
power        123.5 mW                             123.5 mW
gatesim      24 of 24                             24 of 24
===========  ===================================  ====================================

Equivalence with the synthesis (14,987 of 14,987 registers), ``rtl``
(14,382 of 14,998 registers proved, the rest over random runs; 588 of 588
outputs), bench (16 items), coverage (99.2% of lines, 99.0% of branches),
mutants (30 of 30 and 20 of 20), structure, crossings, placement, macros,
grid, corners, parasitics, size and goals passed as well.

* Slack. The worst setup path runs from table copy 1 (``rd_out[26]``) to
  ``pick_meta[165]``; the table copy's clock pin is the latest sink, at
  347.5 ps at SS. The worst hold path is ``est_i[644]`` into
  ``u_est.est_q[644]`` (-1.1 ps at FF).
* Clocks. The three pins over are ``spare_04_clk_flop_0``, ``_1`` and
  ``_2`` (61.5, 61.3 and 61.2 ps at TT, read in a session with the TT
  libraries and sign-off's TT SPEF), sinks of
  ``clknet_3_3__leaf_clk_tap_2_0_out``, whose slew its LVT driver sets;
  the wire adds too little for the ECO's split. They were most likely 3 of
  run 14's 12 pins; the other 9 were the far sinks that the split mended.
* ``lock`` was N/A: the release checkout has no locked files beside it. CI
  and ``make check`` run it.

Of A0's own checks, ``insertion-check`` passed at 347.5 ps (mean 315.7,
min 236.6 ps; run 14: 370.0 ps), and ``spares-check`` (64 complete
groups), ``scan-shift`` (16 chains), ``vt-check`` (SLVT 2.17% of 100,703
cells, against 2.10% in run 14), ``util-check`` (52.03% at synthesis,
60.30% final) and ``xcheck`` passed; the views (GDS, LEF abstract,
Liberty at SS and FF, netlists, SPEF per corner, SDC per mode) were built
and all read back (``views``, ``views-check``).

6 A1
====

The A1 stage ran on run 15's A0 final database beside A0's sign-off
(43 minutes). It took the same spare cells as runs 13 and 14 (Change A:
INV, NOR2 and a tie in group 52; Change B: AOI21, INV, NAND2, two NOR2,
OAI21 and ``spare_43_clk_flop_0``) and routed 28 nets with 0 markers::

    ECO: setup   -13.2 ps  tns     -277.6 ps  hold ss    7.9 ps  hold ff   -1.0 ps
    change_a_cells    3
    change_b_cells    7
    rerouted_nets     28
    drc_violations    0

``signoff run signoff/irp_a1.toml --record`` ended::

    SIGNOFF FAIL irp_a1 (not signed off): 24 passed; failed: clocks; open: equiv, slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Slack (-13.2 ps at SS on 63 endpoints, -1.1 ps at FF on 2), electrical
(the same 16 pins) and clocks (the same 3 spare flops) are A0's. Routing,
drc, lvs, frozen (0 changes of placement, base layers, pins and outline),
``rtl`` (14,396 of 14,998 registers proved, 0 differences in 64 random
runs of 20,000 cycles), bench, coverage, mutants, gatesim (24 of 24), ir
and power passed. ``equiv`` left 9 of 14,983 register next states
undecided against A1's synthesis::

    undecided registers ev_ecc_corr_reg
    undecided registers ev_ecc_uncorr_reg
    undecided registers u_buf.u_sram.write_data[363]_reg
    undecided registers xb_flit_o[190]_reg
    undecided registers xb_flit_o[253]_reg
    undecided registers xb_flit_o[254]_reg
    undecided registers xb_flit_o[255]_reg
    undecided registers xb_flit_o[61]_reg
    undecided registers xb_side_o[6]_reg

None lies in logic that the ECO touched: A1's synthesis of the patched RTL
maps the SEC-DED XOR trees differently from A0's, and the check runs ABC's
``&fraig -x -C 50000; &sat -a -z -C 50000``. As a probe, ABC's ``iprove``
was run by hand on the part that the check left (``abc.rest.aig``: 17,156
inputs, 14,848 outputs, 8,088 AND nodes); its rounds of fraiging up to
160,000 conflicts decided 6 classes, and its final SAT call ended::

    UNSATISFIABLE  Time =    94.33 sec

after 2,211,614 conflicts. That is not a proof of record; the item stays
open.

Of A1's own checks, ``insertion-check`` (347.5 ps), ``scan-shift`` (16
chains on A1's netlist), ``vt-check`` (2.17%), ``a1-count`` (3 and 7 spare
cells, nothing added, moved, resized or re-mastered) and
``device-compare`` (0 differences on 20 layers) passed. ``views-a1``
failed: under ``make -j2`` the check ran beside the writing of the views
in one make and found the SPEF, Liberty and SDC views missing::

    FAIL  spef     irp_ss.spef      missing from build/irp_a1/views

The target now writes the views first and reads them back after (commit
``35c1f40``); ``make views-a1`` run again in the same folder wrote A1's
views (Liberty at SS in 130 s, at FF in 143 s, each in a session of its
own) and read all ten back.

7 What comes next
=================

* Setup: the table side of the tree is clocked 35 to 100 ps after the
  list. Balancing it belongs in the tree stage; in the ECO, a clock delay
  cell in front of the failing capture registers (useful skew) would be the
  next trial.
* Hold: a larger hold margin for the ECO's new cells, whose wires are
  estimated (5 ps left -1.1 ps after extraction).
* Electrical: a slew repair in the ECO for the placement stage's net19234,
  which ``repair_design`` or a larger driver would mend.
* Clock slew: the three spare flops' leaf driver set their slew at TT;
  its SLVT twin or a larger driver would be the next trial.
* A1 equivalence: an own proof of the undecided SEC-DED cones, independent
  of sign-off's files, or an A1 synthesis that keeps A0's structure there.

8 Scripts and pictures
======================

The stages up to detailed route ran on the scripts of commit ``13b45bf``
(run 14); the ECO and final stages on ``78301cc``; the sign-off runs, the
A1 stage and the own checks on ``84855f2``; the second ``make views-a1``
on ``35c1f40``. ``make final-report`` and
``make picture-final`` were run in the same build folder after the final
stage. The layout picture is ``15_routed.png`` (routed, supply straps and
fill hidden), and the README's ``irp_plan.png`` is this run's placement.

