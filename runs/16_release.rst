.. ============================================================================
.. 16_release.rst
.. Release build of A0 and A1 from an empty build folder, with the new ECO
.. ============================================================================

=====================================================================
Run 16: release build of both revisions, ECO with slew and skew steps
=====================================================================

1 Run
=====

Run 16 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty build folder, started at 13:01 at commit
``82f9db9``. It built A0 from synthesis to GDS with the ECO stage, ran the
sign-off command and every own check on A0's final database, built A1 from
A0's final database with the spare-cell ECO, and ran the command and A1's
own checks on it. The RTL is that of commit ``11798ac``. The scripts of the
stages up to detailed route are those of run 14 (commit ``13b45bf``), and
their figures came out as run 14's: global route after repair read
-29.8 ps of setup and -2,773.5 ps of TNS, and the ECO's reading of the
routed database (-30.8 ps, TNS -3,414.7 ps, FF hold -21.4 ps) is run 15's
reading of run 14's. The databases were not compared byte by byte.

The stage times on eight threads were: synthesis 4 min, floorplan 2 min,
placement 15 min, spare cells and chains under 1 min, clock tree 8 min,
global route 17 min, detailed route 78 min, ECO 61 min, final 3 min.

2 What run 15 left and what the ECO now does
=============================================

Run 15's sign-off of A0 failed ``slack`` (-13.2 ps at SS on 55 endpoints;
-1.1 ps of hold at FF on 2), ``electrical`` (16 slew misses at SS, worst
329.3 ps against 320 ps) and ``clocks`` (61.5 ps of clock-pin slew at TT on
three spare flops). The causes, as read on run 14's routed database (whose
figures run 16's matched):

* Setup. After repair the worst paths run from the route table (table copy
  1, clocked at 347.5 ps, and ``u_rt.s2_target_q``) into the list metadata
  and ``pick_meta``. repair_timing stopped at -12.4 ps having made 6 cells
  larger, while larger sizes of the slowest stages on those paths were
  left untried.
* Hold. Run 15's ECO repaired hold to +5 ps on estimated wires; 128 of its
  new hold buffers were legalized more than 5 um away, and extraction took
  the margin (-1.1 ps at FF).
* Slew. A BUFx2 of the placement stage, ``place19235``, drives 16 loads some
  40 um west through 22.9 fF of wire (339.6 ps at SS before the ECO); the
  ECO stage had no slew step.
* Clock-pin slew. The three spare flops' leaf driver,
  ``clkbuf_3_3__f_clk_tap_2_0_out``, sets their slew (69.0 ps at SS, of
  which 27 ps is the wire's): under the 40 ps rule of the leaf split.

The ECO stage (``flow/eco.tcl``) now adds, in this order:

1. Clock sinks over 64 ps at SS (about 57 ps at TT) are split off their
   leaf as before; where every sink of a leaf is over, the driver gets its
   SLVT twin or the first larger buffer that brings them under.
2. A slew step: ``set_max_transition`` 290 ps, the violators read from
   ``report_check_types``, and each violator's driver made the next larger
   size of its own function and Vt (hold cells, flops and clock gates
   excluded), in up to three rounds.
3. After repair_timing, setup sizing by stage delay: along each path under
   +8 ps, the slowest stages are tried in each larger size, kept only where
   the endpoint improves and no hold path falls under its margin.
4. Hold repair in place to +8 ps (was +5 ps), then repair_timing's hold
   buffers with a margin of 7 ps.
5. After legalization of the new and resized cells, a second round on the
   legal placement: setup sizing to +3 ps, useful skew (a register still
   under +3 ps whose own paths have 30 ps of room, with 15 ps of hold and
   not next to a port, gets a BUFx2 before its clock pin), legalization of
   the late cells, and hold repair in place to +3 ps.

3 Trials on run 14's routed database
====================================

Each trial read run 14's routed database and SPEF on eight threads and
stopped after placement (``ECO_TRIAL=1``):

* The legalization of new hold buffers cost setup: repair and sizing gave
  +8.1 ps, and after legalization the estimate read -10.5 ps (TNS
  -124.6 ps). The second round (sizing on the legal placement, 8 cells, then
  one skew buffer before ``pick_meta[165]``) brought it to +3.7 ps.
* A hold margin of 10 ps took about 450 hold buffers, 7 ps far fewer.
* The spare flops' leaf driver: BUFx8 SLVT gave 65.6 ps at SS at the sinks,
  BUFx12f LVT 61.2 ps, BUFx16f SLVT 57.6 ps; the step takes the first size
  under 64 ps.
* One trial stopped with DPL-0033 in the late legalization: insert_buffer
  appends a number to the buffer name it is given, so the new buffer was
  not among the free cells. The stage now reads the name from the new net's
  driver.

4 ECO stage
===========

The stage ran in 61 minutes (3,673 s) on eight threads, and the final
stage in 3. Its summary (``build/irp/reports/5_eco_summary.txt``)::

    before   setup   -30.8 ps  tns    -3414.7 ps  hold ss    7.3 ps  hold ff  -21.4 ps
    in_place setup     8.1 ps  tns        0.0 ps  hold ss    0.9 ps  hold ff  -17.8 ps
    after    setup    -1.5 ps  tns       -2.3 ps  hold ss    8.5 ps  hold ff    3.2 ps
    clock_splits      1
    clock_drivers     1
    macro_clock_swaps 0
    clock_vt_swaps    70 (0 sinks over 345.0 ps at SS)
    slew_resized      11 (6 pins over 290.0 ps left)
    setup_resized     23
    skew_buffers      1
    hold_swaps        444
    changed_cells     1034
    legalized_um      19.6 (183 cells over 5 um)
    groute_overflow   0
    rerouted_nets     5909
    drc_violations    1
    antennas          0
    runtime_s         3673

and its log, in order::

    ECO: clknet_3_3__leaf_clk_tap_2_0_out driver clkbuf_3_3__f_clk_tap_2_0_out made BUFx12_ASAP7_75t_L, sinks from 69.0 to 63.1 ps
    ECO: clknet_1_0__leaf_clk_tap_0_3_out split, 9 sinks up to 113.5 ps (driver 44.3 ps) go to eco_clknet_025026 at (46.9, 153.6) um
    ECO: 70 clock buffers made SLVT, 0 sinks still later than 345.0 ps
    ECO: slew round 1, 87 pins over 290 ps, 11 drivers made larger
    ECO: hold23367/Y still at 326.4 ps, driven by hold23367/Y (HB4xp67_ASAP7_75t_L)
    ECO: 11 drivers resized for slew, 6 pins still over 290 ps
    repair   setup   -12.4 ps  tns      -48.6 ps  hold ss    0.9 ps  hold ff  -17.8 ps
    ECO: setup round 1, 88 paths under 8.0 ps, 15 cells made larger
    sizing   setup     8.1 ps  tns        0.0 ps  hold ss    0.9 ps  hold ff  -17.8 ps
    ECO: hold round 1, 556 paths under 8.0 ps, 444 buffers made delay cells in place
    ECO: 295 cells legalized, up to 19.6 um away, 183 over 5 um
    legal    setup   -10.5 ps  tns     -124.6 ps  hold ss    8.5 ps  hold ff    7.0 ps
    sizing   setup     0.1 ps  tns        0.0 ps  hold ss    8.5 ps  hold ff    7.0 ps
    ECO: 1 sinks of clknet_leaf_110_clk_tap_2_2_out clocked later by eco_skewbuf25292 at (122.5, 105.0) um
    placed   setup     3.7 ps  tns        0.0 ps  hold ss    8.5 ps  hold ff    7.0 ps
    ECO: 1034 cells changed, 3355 beside them, 5851 nets to route again
    ECO: 58 nets end on a router window edge without access and lose their wires

All 183 cells legalized more than 5 um away are hold buffers
(``hold25036`` to ``hold25285``); repair_timing printed "Inserted 10 hold
buffers" for 260 endpoints under the margin. The placement estimate of
+3.7 ps fell to -1.5 ps after routing and extraction, and hold at FF from
+7.0 to +3.2 ps. Detailed route went to its sixth iteration (252, 26, 14,
14 and 1 markers after iterations 2 to 6) and left one::

    violation type: Metal Spacing
        srcs: net:VDD net:net19032
        bbox = (67.2530, 166.6240) - (68.0720, 166.6680) on Layer M6

``make final-report`` on the final database (SS, the ECO's SPEF) read::

    setup_wns_ps  -1.5
    setup_tns_ps  -2.3
    hold_worst_ps 8.5
    compare_slack_ps 122.8

=================================  ===================  ===================
figure                             run 15's ECO         run 16's ECO
=================================  ===================  ===================
setup WNS / TNS at SS, after       -13.2 / -238.2 ps    -1.5 / -2.3 ps
hold worst at SS / FF, after       +7.9 / -1.0 ps       +8.5 / +3.2 ps
clock cells made SLVT              70                   70
leaf nets split / drivers resized  1 / 0                1 / 1
drivers resized for slew           --                   11
cells sized for setup              --                   23
skew buffers                       --                   1
buffers made delay cells in place  379                  444
new cells legalized over 5 um      128, up to 19.6 um   183, up to 19.6 um
nets routed again                  4,537                5,909
router markers left                0                    1
stage-5 compare slack, final       +123.2 ps            +122.8 ps
stage time                         58 min               61 min
=================================  ===================  ===================

5 Sign-off of A0
================

``signoff run signoff/irp.toml --record`` ran in both modes on A0's final
database (from 16:10 to 17:31, beside the A1 stage) and ended::

    SIGNOFF FAIL irp (not signed off): 23 passed; failed: routing, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its lines for the items that did not pass::

    fail rules/Metal_Spacing/M6: 1 in .../signoff/irp/routing/violations.txt: VDD and net19032 at 67.662 166.646 um
    fail pending/*: nothing fails under the pending row irp:clocks: remove the row
    fail setup/func/SS: -0.001518 ns (at least 0), u_rt.g_copy[1].u_copy.u_macro/rd_out[26] to pick_meta[250]_reg/D; 2 of 31190 endpoints miss, by 0.002322 ns in all
    fail slew/func/SS: 1 pins over; worst hold23367/Y 0.3271 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst hold23367/Y 0.3271 ns (at most 0.32)

``clocks`` failed only on its pending row: every clock item passed, with
58.7 ps of clock-pin slew at TT on ``spare_04_clk_flop_0`` (run 15: 61.5 ps)
and port skew of 37.7 ps at SS. The row was written before the run, from
run 15, and the command reads the list when it starts; the row is now
removed. ``lock`` was not applicable because the release checkout has no
locked files beside it; ``make check`` runs it.

The two setup misses start at table copy 1, whose clock pin is reached at
349.2 ps at SS, and end at ``pick_meta[250]`` and ``pick_meta[337]``,
clocked at 250.6 and 249.9 ps; the data path is SLVT throughout (16
stages after the macro's 239.8 ps access). The ECO's skew buffer went to
``pick_meta[165]``, the worst endpoint on estimated wires; after routing the
worst moved to two of its neighbours. The slew miss is the output of the
hold buffer ``hold23367`` (HB4xp67), which the slew step leaves alone
because a stronger cell would give up the hold delay; the ECO read it at
326.4 ps before its own changes. The router marker is a signal wire of
``net19032`` beside a VDD strap on M6, in the rows that the ECO changed.

Passed, with their figures: hold +2.5 ps at FF (``est_i[259]``), +8.5 ps at
SS; static IR drop VDD 1.88% (13.1 mV), VSS 1.43% at 123.5 mW; DRC (80 of
400 windows), LVS, gate-level bench 24 of 24, ``equiv`` 14,987 of 14,987
registers, ``rtl`` 14,382 of 14,998 registers proved and 0 differences in
64 random runs, bench 16 of 16, coverage 99.2% of lines and 99.0% of
branches, mutants 100% and 100% of control mutants. Utilization 60.3%,
cell area 13,912 um2, 715,488 um of wire.

A0's own checks (``make`` targets on the final database) all passed:
``insertion-check`` (349.2 ps at SS, mean 315.9 ps, at
``u_rt.g_copy[1].u_copy.u_macro/clk``), ``spares-check`` (8 items),
``scan-shift`` (16 chains), ``vt-check`` (2.17% SLVT of 100,783 cells),
``util-check`` (52.03% at synthesis, 60.33% final), ``xcheck``, ``views``
and ``views-check`` (all 10 views read back).

6 A1
====

``make a1-eco`` took A0's final database and connected the same spare
cells as runs 13 to 15 (Change A: ``spare_52_NOR2_0``, ``spare_52_INV_0``
and the tie ``spare_52_tie_flop``; Change B: ``spare_43_clk_flop_0``, an
AOI21, two NOR2, a NAND2, an OAI21 and an INV of group 43), routed the 28
touched nets in one attempt (27.5 min of routing, 37 min for the stage) and
left one router marker. ``make a1-count``: 3 and 7 spare cells against 30,
0 cells added, removed, moved or re-mastered. ``make device-compare``: 20
device layers compared, 0 differences.

``signoff run signoff/irp_a1.toml --record`` (74 minutes, partly beside A0's) ended::

    SIGNOFF FAIL irp_a1 (not signed off): 23 passed; failed: routing, clocks; open: equiv, slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

* ``slack`` and ``electrical``: A0's misses, unchanged (setup -1.5 ps on 2
  endpoints; ``hold23367/Y`` at 327.1 ps). Hold +2.9 ps at FF.
* ``routing``: ``VSS and _038037_ at 67.428 168.608 um`` on M6, a marker of
  A1's own route; A0's marker at (67.66, 166.65) um is not among A1's.
* ``clocks``: failed only on its pending row, written from run 15; every
  clock item passed (58.7 ps at TT, port skew 37.7 ps).
* ``equiv``: ``9 of 14983 registers' next states are undecided``, the same
  9 as in run 15 (``points.txt``): ``ev_ecc_corr``, ``ev_ecc_uncorr``,
  ``u_buf.u_sram.write_data[363]``, ``xb_flit_o[61,190,253,254,255]`` and
  ``xb_side_o[6]``. All other items passed.
* ``rtl``: 14,396 of 14,998 register next states proved against the RTL
  with both patches, 0 differences in 64 random runs. ``frozen``: 0 changes
  of placement, base layers, pins and outline. drc, lvs, ir, gatesim (24 of
  24), coverage (99.2% and 99.0%) and mutants (100% and 95%) passed.

A1's own checks of commit ``82f9db9``: ``insertion-check`` (349.2 ps),
``scan-shift`` (16 chains), ``vt-check`` (2.17%), ``a1-count``,
``device-compare`` and ``views-a1`` (all 10 views read back) passed.

The own next-state proof of the 9 undecided registers (commit ``e028000``,
after the run started, so not among that commit's own checks) then ran by
hand on the release build, ``make a1-equiv-cones a1-equiv-cones-bad
A1_BUILD=<release>/build/irp_a1 NUM_THREADS=3``::

    proved     ev_ecc_corr_reg                        54.7 s   584 inputs, 6426 AND nodes
    proved     ev_ecc_uncorr_reg                      54.1 s   584 inputs, 6397 AND nodes
    proved     u_buf.u_sram.write_data[363]_reg        0.7 s   36 inputs, 197 AND nodes
    proved     xb_flit_o[190]_reg                      2.1 s   147 inputs, 1373 AND nodes
    proved     xb_flit_o[253]_reg                      5.5 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[254]_reg                      4.8 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[255]_reg                      5.0 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[61]_reg                       2.7 s   147 inputs, 1510 AND nodes
    proved     xb_side_o[6]_reg                       96.9 s   586 inputs, 6409 AND nodes
    pass  equiv_cones   9 of 9 next states proved equal

and on the copy with one syndrome XNOR of the ECC decoder made XOR
(``tests/cases/ecc_xnor_to_xor.sed``, one line changed)::

    differs    ev_ecc_corr_reg                         0.3 s   584 inputs, 6429 AND nodes
    differs    ev_ecc_uncorr_reg                       0.2 s   584 inputs, 6400 AND nodes
    differs    xb_side_o[6]_reg                        0.2 s   586 inputs, 6412 AND nodes
    FAIL  equiv_cones   3 differ and 0 undecided of 9 next states

Before the release reached A1, the same script proved the 9 cones of A0's
synthesis against A1's synthesis (9 of 9, longest 56.8 s), failed on a
hand-made copy of A1's synthesis with one XNOR made XOR (3 differ), and
proved the 9 cones of A0's final netlist against A1's synthesis. The
``irp_a1:equiv`` row of the pending list now starts with ``tool:``: the
command gives no setting that raises its solver's limit, and the own
check stands in. It proves only these 9 registers; every other register
rests on sign-off's ``equiv``.

7 What comes next
=================

The three misses of A0 are small and local, and each can be taken on the
routed and extracted database by a scripted stage after the ECO, judged on
the extracted wires rather than on estimates:

* Setup: the two ``pick_meta`` endpoints need 1.5 and 0.8 ps. The skew
  step picked its register on estimated wires; on extracted wires it would
  take ``pick_meta[250]`` and ``pick_meta[337]``, or the last stages of
  their paths (OR4x1, OA211x2, AO32x1) can be sized in place.
* Slew: ``hold23367`` drives its load through a long wire; a buffer at the
  load end, or moving the hold cell beside its load, keeps the hold delay
  and cuts the slew.
* Routing: ``net19032`` loses its wire near (67.66, 166.65) um and is routed
  again, with the marker's window checked before the stage ends.

8 Pictures
==========

``16_routed.png`` shows run 16's routed A0 without the supply straps and
fill, drawn by ``flow/picture_final.tcl`` (``make picture-final``) and
reduced to 320 pixels and 32 colours.
