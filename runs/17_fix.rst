.. ============================================================================
.. 17_fix.rst
.. Fix stage after the ECO, and sign-off of both levels on its database
.. ============================================================================

===========================================================================
Run 17: fix stage on the extracted ECO database, sign-off of A0 and A1
===========================================================================

1 Run
=====

Run 17 continued run 16's release build folder (built from empty at commit
``82f9db9``). The stages up to and including the ECO were not run again:
their inputs (``flow/setup.tcl``, the stage scripts, the constraints and the
databases before them) are the same files at run 17's commits as at
``82f9db9``, and ``make`` found each of them up to date by its content hash.
So run 17 is not one ``make signoff`` from an empty build folder; it is
run 16's from-empty build, with the new fix stage and every later stage
run at run 17's commits:

* ``make eco-fix NUM_THREADS=8`` at commit ``69a9d3f`` (from 21:21 to
  22:16, 55 min), after two earlier attempts at ``55e89b2`` and
  ``a8acf04`` (section 4);
* ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at commit
  ``0913bea``, which differs from ``69a9d3f`` only in ``signoff/pending``.
  It wrote the final database, GDS and netlists of A0, ran the sign-off
  command and every own check on A0, built A1 from A0's final database and
  ran the command and A1's own checks on A1.

The RTL is that of commit ``11798ac``.

2 What run 16 left
==================

Run 16's sign-off of A0 read, on the ECO's database::

    fail rules/Metal_Spacing/M6: 1 in .../signoff/irp/routing/violations.txt: VDD and net19032 at 67.662 166.646 um
    fail setup/func/SS: -0.001518 ns (at least 0), u_rt.g_copy[1].u_copy.u_macro/rd_out[26] to pick_meta[250]_reg/D; 2 of 31190 endpoints miss, by 0.002322 ns in all
    fail slew/func/SS: 1 pins over; worst hold23367/Y 0.3271 ns (at most 0.32)

An OpenROAD session on that database, with its SPEF read for both corners
and the functional SDC read after it (as the ECO reads them), gave the
same figures, and these causes:

* Setup. Both paths start at table copy 1 (clock pin at 349.2 ps at SS,
  240 ps of read access) and run 16 stages, every one SLVT, to the LVT
  registers ``pick_meta[250]`` (-1.5 ps) and ``pick_meta[337]`` (-0.8 ps),
  clocked at 250.6 and 249.9 ps. The same registers' own paths have 59.3
  and 61.4 ps of setup slack, and their inputs 45.8 and 44.6 ps of hold
  slack at FF. The next endpoints lay at 0.0, 0.9, 2.1, 2.6 and 2.7 ps.
* Slew. ``hold23367``, an LVT HB4xp67 at the end of a four-cell hold chain
  from ``u_buf.u_sram.write_data[37]`` into ``wdata_in[37]`` of buffer
  macro 0, drives 17.1 fF (12.1 fF of wire) at 327.1 ps at SS. The path's
  hold slack is 106.3 ps at FF, so the chain has delay to spare. A second
  cell of the same kind, ``hold23439``, read 317.7 ps.
* Marker. The router's report: ``Metal Spacing``, ``net:VDD
  net:net19032``, box (67.253, 166.624) to (68.072, 166.668) um on M6. The
  M6 straps there belong to the table macros' grid: 0.288 um wide, VDD and
  VSS in turn with 0.252 um gaps, ending at x = 68.07 um (VDD) and 67.86 um
  (VSS). The ECO's route ended its sixth and last iteration with this one
  marker (252, 26, 14, 14 and 1 after iterations 2 to 6).

3 The fix stage
===============

``flow/eco_fix.tcl`` (``make eco-fix``, between the ECO and final) reads
the ECO's database and SPEF and makes no new cell and moves none:

1. Every setup endpoint under +3.0 ps at SS: its capture register, then the
   LVT cells of its path (slowest stage first), are tried as their SLVT
   twins, which have the same footprint and pins, so their sites and wires
   stay. A swap is kept only if the endpoint gains 0.1 ps or more, hold at
   FF through the cell stays at 5 ps or where it was, and the design's
   worst hold at FF does not fall (scan_en free, so shift paths count).
2. Every pin over 300 ps of slew at SS: its driver is tried the same way.
3. The signal nets named by the ECO's router markers lose their wires and
   are routed again, with the nets whose stored wires end on a router
   window edge; the router runs to iteration 30 while markers remain, and
   up to three rounds route the nets of any markers left. The database is
   written before extraction, and the new SPEF is extracted from it.

The swaps, as the stage logged them::

    ECO fix: pick_meta[250]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: -1.5 -> 3.3, hold through 24.5 -> 18.8 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: pick_meta[337]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: -0.8 -> 3.9, hold through 23.3 -> 17.7 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: u_list.g_slot[112].meta[35]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: 0.0 -> 4.7, hold through 19.0 -> 13.9 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: u_list.g_slot[114].meta[35]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: 0.9 -> 5.5, hold through 18.8 -> 13.8 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: u_list.g_slot[82].meta[35]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: 2.1 -> 6.7, hold through 18.5 -> 13.5 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: u_list.g_slot[115].meta[20]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: 2.6 -> 5.6, hold through 21.9 -> 16.5 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: pick_meta[208]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: 2.7 -> 7.5, hold through 25.3 -> 19.5 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: setup round 1, 7 endpoints under 3.0 ps, 7 cells swapped
    ECO fix: hold23367 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL: -327.1 -> -282.5, hold through 106.3 -> 95.1 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: hold23439 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL: -317.7 -> -274.3, hold through 96.4 -> 86.3 ps, design hold 3.2 -> 3.2 ps: kept
    ECO fix: 2 pins over 300 ps, 2 drivers swapped, 0 pins left

An SLVT register needs less setup time and launches earlier, which costs
hold on its own paths (about 5 ps each, all left at 13.5 ps or more). Its
summary (``reports/5_fix_summary.txt``)::

    before   setup    -1.5 ps  tns       -2.3 ps  hold ss    8.5 ps  hold ff    3.2 ps
    swapped  setup     3.1 ps  tns        0.0 ps  hold ss    8.5 ps  hold ff    3.2 ps
    after    setup     3.1 ps  tns        0.0 ps  hold ss    8.5 ps  hold ff    3.2 ps
    shift    hold ss    8.5 ps  hold ff    3.2 ps
    eco_markers       1
    route_rounds      1 (1 detailed routes)
    rerouted_nets     1
    drc_violations    0
    antennas          0
    runtime_s         3279

The detailed route took 31.2 min, of which about 10 went to pin access;
its markers fell 317, 32, 17, 11, 1 after iterations 0 to 4, stayed at 1
(4 and 5 in iterations 17, 18, 25 and 26, where the router widened its
work), and reached 0 in iteration 29.

4 Attempts at the marker
========================

1. Commit ``55e89b2``: the same stage with the router stopping at
   iteration 6. Its first round left 1 marker (317, 32, 17, 11, 1, 1, 1
   after iterations 0 to 6) in 25.7 min, and the stage was stopped in its
   second round, which would have routed the same net on the same guides.
2. Commit ``a8acf04``: the narrow gaps between the M6 straps within 2.5 um
   of the marker (9 gaps, y 164.3 to 168.8 um, x 66.25 to 69.07 um) were
   closed to the router by obstructions, on the reading that a signal wire
   cannot stand in a gap. The route left 20 markers, 18 of them shorts
   between the obstructions and 14 other nets whose signal wires run
   legally in those gaps: the gaps are routable, and the reading was wrong.
   The obstructions were taken out again.
3. Commit ``69a9d3f``: the router goes on to iteration 30 while markers
   remain; 0 markers after iteration 29.

The marker's net, ``net19032``, joins ``place19033`` (a BUFx3 at 69.9,
150.9 um) to ``wd_in[29]`` of table copies 0 and 1 (x 2.2 and 26.9 um, y
103.6 um); why its route reached M6 at y 166.6 um, above its driver, was
not found.

5 Sign-off of A0
================

``signoff run signoff/irp.toml --record`` (signoff 1.6d) ran on A0's final
database from 22:23 to 23:52, beside the A1 stage and A1's sign-off, and
ended::

    SIGNOFF PASS irp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the release checkout has no locked
files beside it; ``make check`` and CI run it. Its figures
(``build/signoff/irp/report.json``), against run 16's:

=================================  =========================  ===================
item                               run 17                     run 16
=================================  =========================  ===================
setup, func, SS                    +3.1 ps, ``pick_meta[122]``  -1.5 ps, 2 endpoints
setup, func, TT                    +147.3 ps                  +149.0 ps
hold, FF (both modes)              +2.9 ps, ``est_i[259]``    +2.5 ps
hold, SS (both modes)              +8.5 ps                    +8.5 ps
slew at SS, worst                  298.8 ps (``hold23445/Y``)  327.1 ps, 1 miss
router markers, opens, shorts      0, 0, 0                    1, 0, 0
DRC deck                           passed                     passed
port skew, SS                      37.7 ps                    37.7 ps
clock-pin slew, TT                 58.7 ps                    58.7 ps
static drop VDD, VSS               1.88%, 1.43%               1.88%, 1.43%
power, workload at TT              123.5 mW                   123.5 mW
wire length                        715,496 um                 715,488 um
=================================  =========================  ===================

The other checks passed as in run 16: bench 16 of 16, coverage 99.2% of
lines and 99.0% of branches, mutants 30 of 30 and 20 of 20, ``equiv``
14,987 of 14,987 registers, ``rtl`` 14,382 of 14,998 registers proved and
0 differences in 64 random runs, gate-level bench 24 of 24, LVS, IR,
crossings and structure. ``clocks`` ran to its end in 88 min.

A0's own checks (``make`` targets on the final database) all passed:
``insertion-check`` (349.2 ps at SS, mean 315.9 ps), ``spares-check`` (8
items), ``scan-shift`` (16 chains), ``vt-check`` (2.18% SLVT of 100,783
cells), ``util-check`` (52.03% at synthesis, 60.33% final), ``xcheck``,
``views`` and ``views-check``. ``make final-report`` on the final database
with the fix stage's SPEF: setup +3.1 ps, hold at SS +8.5 ps, stage-5
compare slack +122.8 ps.

6 A1
====

``make a1-eco`` took A0's final database and connected the same spare
cells as runs 13 to 16 (Change A: ``spare_52_NOR2_0``, ``spare_52_INV_0``
and the tie ``spare_52_tie_flop``; Change B: ``spare_43_clk_flop_0``, an
AOI21, two NOR2, a NAND2, an OAI21 and an INV of group 43), and routed the
28 touched nets and 32 nets whose stored wires end on a router window edge
in one attempt: 245, 27, 7 and 0 markers after iterations 0 to 3 (28 min
of routing, 40 min for the stage). Its own reading of setup at SS was
+1.6 ps. ``make a1-count``: 3 and 7 spare cells against 30; 0 cells added,
removed, moved or re-mastered. ``make device-compare``: 20 device layers
compared, 0 differences.

``signoff run signoff/irp_a1.toml --record`` (from about 23:04 to 00:34,
beside A0's) ended::

    SIGNOFF OPEN irp_a1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

* ``equiv``: ``9 of 14983 registers' next states are undecided``, the same
  9 as in runs 15 and 16, under the ``tool:`` row (section 7).
* ``slack``: setup +1.6 ps at SS (``reg_addr[3]`` to ``cfg_credit[53]``,
  an APB path near the ECO's rerouted nets), +147.3 ps at TT; hold +2.9 ps
  at FF, +8.5 ps at SS.
* ``routing``: 0 markers, 0 of 100,878 signal nets open, 0 shorts.
* ``frozen``: 0 changes of placement, base layers, pins and outline.
* ``rtl``: 14,396 of 14,998 register next states proved against the RTL
  with both patches, 0 differences in 64 random runs.
* ``electrical`` (worst slew 298.8 ps at SS), ``clocks`` (port skew
  37.7 ps, clock-pin slew 58.7 ps at TT), drc, lvs, ir (VDD 1.88%, VSS
  1.43%), gatesim (24 of 24), bench (16 of 16), coverage (99.2% and
  99.0%) and mutants (100% and 95%) passed.

A1's own checks: ``insertion-check`` (349.2 ps), ``scan-shift`` (16
chains), ``vt-check`` (2.18%), ``a1-count``, ``device-compare``, ``views-a1`` (all 10
views read back) and ``a1-equiv-cones`` passed; the last proved the 9
undecided next states equal to A1's synthesis::

    proved     ev_ecc_corr_reg                        74.7 s   584 inputs, 6426 AND nodes
    proved     ev_ecc_uncorr_reg                      61.7 s   584 inputs, 6397 AND nodes
    proved     u_buf.u_sram.write_data[363]_reg        1.0 s   36 inputs, 197 AND nodes
    proved     xb_flit_o[190]_reg                      2.9 s   147 inputs, 1373 AND nodes
    proved     xb_flit_o[253]_reg                      8.3 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[254]_reg                      9.8 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[255]_reg                      7.3 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[61]_reg                       3.3 s   147 inputs, 1510 AND nodes
    proved     xb_side_o[6]_reg                      100.5 s   586 inputs, 6409 AND nodes
    pass  equiv_cones   9 of 9 next states proved equal

Its planted case (``make a1-equiv-cones-bad``) was not run in run 17; it
last ran by hand on run 16's build, where it failed as it must (3 of 9
differ).

7 The equiv row, tried again
============================

The ``irp_a1:equiv`` row has a ``tool:`` reason. Before run 17, sign-off
1.6d ran that check alone on run 16's A1 database (``signoff run
signoff/irp_a1.toml --only equiv -j 3`` with its own ``--out``): 1,445 s,
and the same 9 of 14,983 register next states undecided, with the same
ABC script (``&fraig -x -C 50000; &sat -a -z -C 50000``). The settings of
the command still hold no key for that limit (``signoff help settings``).
Run 17's A1 sign-off gave the same 9 again (2,906 s).

8 Timing views, one corner a session
====================================

The views stage writes each corner's timing model in a session with only
that corner's libraries loaded (``flow/views.tcl``, ``flow/views.mk``), from
an SDC without ``set_driving_cell``. In run 17's views of A0 the first
clock-to-output arc from ``clk`` reads 579.0 ps at the smallest load in
``irp_ss.lib`` and 346.2 ps in ``irp_ff.lib`` (run 16: the same to 0.1 ps),
so the fast view carries the fast corner's delays.

9 What comes next
=================

* Release 1.0 needs one ``make -j2 signoff NUM_THREADS=8
  SIGNOFF_FLAGS=--record`` from an empty build folder at one commit. At
  eight threads that is about 6 h 10 min: run 16's 5 h 15 min and the fix
  stage's 55 min, of which about 10 go to the router's pin access and 20 to
  its late iterations on the one marker.
* A1's ``equiv`` stays open under its ``tool:`` row while the command's
  solver stops at 50,000 conflicts.
