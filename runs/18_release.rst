.. ============================================================================
.. 18_release.rst
.. Release build of A0 and A1 from an empty build folder, with the fix stage
.. ============================================================================

===========================================================================
Run 18: release build of both revisions from an empty build folder
===========================================================================

1 Run
=====

Run 18 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``0121cde`` with an empty build folder, started at
01:22 and ended at 07:21 (5 h 59 min). In one ``make`` it built A0 from
synthesis to GDS with the ECO and fix stages, ran the sign-off command
(signoff 1.6d) and every own check on A0's final database, built A1 from
A0's final database with the spare-cell ECO, and ran the command and A1's
own checks on A1's final database. The RTL is that of commit ``11798ac``.
The make command exited with 0; it fails when the command
fails at a level or any own check fails, and SIGNOFF OPEN exits 0.

Stage finish times and durations on eight threads:

==================  ========  ==========
stage               finished  minutes
==================  ========  ==========
synthesis           01:27     5
floorplan           01:27     under 1
placement           01:45     18
spare cells, chains 01:48     3
clock tree          02:00     12
global route        02:23     23
detailed route      03:41     78
ECO                 04:36     55
fix                 05:22     48
final               05:26     4
==================  ========  ==========

Placement, the clock tree and global route ran beside the per-change
proofs of section 5 (four threads), the likely reason why they took longer
than in run 16 (15, 8 and 17 min).

The stage inputs at ``0121cde`` are the files of runs 16 and 17 (run 17's
fix stage at ``69a9d3f`` and its sign-off at ``0913bea``; the commits
between change only records and documents). The databases came out the
same: ``1_synth.v``, ``2_floorplan.odb``, ``4_dft.odb``, ``4_cts.odb``,
``5_groute.odb``, ``5_route.odb``, ``5_eco.odb``, ``5_fix.odb``,
``6_final.odb`` and ``6_final.v``, and A1's ``1_synth.v``, ``6_final.odb``
and ``6_final.v``, have the same
SHA-256 as run 17's, and ``5_eco.spef`` differs from run 17's only in
its ``*DATE`` line (the other SPEF files were not compared). ``3_place.odb`` differs in its bytes, while the database after it,
``4_dft.odb``, is the same.

2 A0
====

The fix stage made the same swaps as in run 17 (the capture registers of
the seven setup endpoints under +3 ps and the hold buffers ``hold23367`` and
``hold23439`` became their SLVT twins) and routed the ECO's one marker net,
``net19032``, again; the router's markers fell 317, 32, 17, 11 and 1 after
iterations 0 to 4, stayed at 1 (5 and 4 in two pairs of later iterations)
and reached 0 after iteration 29, as in run 17. The stage took 2,853 s
(run 17: 3,279 s). Its summary (``reports/5_fix_summary.txt``)::

    before   setup    -1.5 ps  tns       -2.3 ps  hold ss    8.5 ps  hold ff    3.2 ps
    swapped  setup     3.1 ps  tns        0.0 ps  hold ss    8.5 ps  hold ff    3.2 ps
    after    setup     3.1 ps  tns        0.0 ps  hold ss    8.5 ps  hold ff    3.2 ps
    shift    hold ss    8.5 ps  hold ff    3.2 ps
    setup_swaps       7
    slew_swaps        2 (0 pins over 300.0 ps left)
    swapped           pick_meta[250]_reg SDFHx1_ASAP7_75t_SL
    swapped           pick_meta[337]_reg SDFHx1_ASAP7_75t_SL
    swapped           u_list.g_slot[112].meta[35]_reg SDFHx1_ASAP7_75t_SL
    swapped           u_list.g_slot[114].meta[35]_reg SDFHx1_ASAP7_75t_SL
    swapped           u_list.g_slot[82].meta[35]_reg SDFHx1_ASAP7_75t_SL
    swapped           u_list.g_slot[115].meta[20]_reg SDFHx1_ASAP7_75t_SL
    swapped           pick_meta[208]_reg SDFHx1_ASAP7_75t_SL
    swapped           hold23367 HB4xp67_ASAP7_75t_SL
    swapped           hold23439 HB4xp67_ASAP7_75t_SL
    eco_markers       1
    route_rounds      1 (1 detailed routes)
    rerouted_nets     1
    drc_violations    0
    antennas          0
    runtime_s         2853

``signoff run signoff/irp.toml --record`` ended::

    SIGNOFF PASS irp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the release checkout has no locked
files beside it; ``make check`` and CI run it. Figures
(``build/signoff/irp/report.json``):

=================================  ==========================================
item                               run 18
=================================  ==========================================
setup, func, SS                    +3.1 ps, table copy 1 ``rd_out[26]`` to
                                   ``pick_meta[122]``
setup, func, TT                    +147.3 ps
hold, FF (both modes)              +2.9 ps, ``est_i[259]`` to ``est_q[259]``
hold, SS (both modes)              +8.5 ps, ``ir_flit[385]`` to
                                   ``ir_flit[403]`` (scan link)
slew at SS, worst                  298.8 ps (``hold23445/Y``), limit 320 ps
router markers, opens, shorts      0, 0 of 100,870 nets, 0
DRC deck                           passed
port skew, SS                      37.7 ps (``clk``), 11.1 ps (``pclk``)
clock-pin slew, TT                 58.7 ps (``spare_04_clk_flop_0``)
static drop VDD, VSS               1.88% (13.1 mV), 1.43%
power, workload at TT              123.5 mW
wire length                        715,496 um
cell area, utilization             13,911.9 um2, 60.33%
=================================  ==========================================

The other checks passed: bench 16 of 16, coverage 99.2% of lines and 99.0%
of branches, mutants 100% and 100%, ``equiv`` 14,987 of 14,987 registers,
``rtl`` 14,382 of 14,998 registers proved and 0 differences in 64 random
runs, gate-level bench 24 of 24, LVS, IR, crossings, structure, size,
macros, grid, corners, parasitics, sdc, constrained, exceptions and goals.
The command ran from 05:26 to 06:36; ``clocks`` took 70 min. Every figure
above equals run 17's.

A0's own checks:

``insertion-check`` (349.2 ps at SS, mean 315.9 ps, minimum 236.5 ps),
``spares-check`` (8 items), ``scan-shift`` (16 chains), ``vt-check`` (2.18%
SLVT of 100,783 cells), ``util-check`` (52.03% at synthesis), ``xcheck``,
``views`` and ``views-check`` (10 views) passed, from 06:36 to 06:51.
``make final-report`` on the final database with the fix stage's SPEF,
run by hand after the sign-off: setup +3.1 ps, hold at SS +8.5 ps,
stage-5 compare slack +122.8 ps.

3 A1
====

``make a1-eco`` took A0's final database and connected the same spare cells
as runs 13 to 17 (Change A: ``spare_52_NOR2_0``, ``spare_52_INV_0`` and the
tie ``spare_52_tie_flop``; Change B: ``spare_43_clk_flop_0``, an AOI21, two
NOR2, a NAND2, an OAI21 and an INV of group 43), and routed the 28 touched
nets and 32 nets whose stored wires end on a router window edge: 245, 27, 7
and 0 markers after iterations 0 to 3. Its own reading of setup at SS was
+1.6 ps. The stage ended at 05:55, and A1's sign-off began at about 05:59.

``signoff run signoff/irp_a1.toml --record`` ended::

    SIGNOFF OPEN irp_a1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

* ``equiv``: ``9 of 14983 registers' next states are undecided:
  ev_ecc_corr_reg, ev_ecc_uncorr_reg, u_buf.u_sram.write_data[363]_reg,
  xb_flit_o[190]_reg, xb_flit_o[253]_reg and 4 more``, the same 9 as in
  runs 15 to 17, under the ``tool:`` row (section 4). Ports, all 588
  outputs, clocks and resets of 14,853 registers and all 1,731 macro inputs
  were proved.
* ``slack``: setup +1.6 ps at SS (``reg_addr[3]`` to ``cfg_credit[53]``),
  +147.3 ps at TT; hold +2.9 ps at FF, +8.5 ps at SS.
* ``routing``: 0 markers, 0 of 100,878 signal nets open, 0 shorts.
* ``frozen``: 0 changes of placement, base layers, pins and outline.
* ``rtl``: 14,396 of 14,998 register next states proved against the RTL
  with both patches, all 588 outputs, 0 differences in 64 random runs.
* ``electrical`` (worst slew 298.8 ps at SS), ``clocks`` (port skew
  37.7 ps, clock-pin slew 58.7 ps at TT), drc, lvs, ir (VDD 1.88%, VSS
  1.43%, 123.5 mW), gatesim (24 of 24), bench (16 of 16, among them
  ``change_a`` and ``change_b``), coverage (99.2% and 99.0%) and mutants
  (100% and 95%, 19 of 20 control) passed.

A1's own checks:

``insertion-check`` (349.2 ps), ``scan-shift`` (16 chains), ``vt-check``
(2.18%), ``a1-count`` (change A 3 and change B 7 spare cells against 30; 0
cells added, removed, moved or re-mastered), ``device-compare`` (20 device
layers, 0 differences), ``views-a1`` (all 10 views read back) and
``a1-equiv-cones`` passed, the last proving the 9 undecided next states
equal to A1's synthesis::

    proved     ev_ecc_corr_reg                        57.6 s   584 inputs, 6426 AND nodes
    proved     ev_ecc_uncorr_reg                      60.2 s   584 inputs, 6397 AND nodes
    proved     u_buf.u_sram.write_data[363]_reg        0.9 s   36 inputs, 197 AND nodes
    proved     xb_flit_o[190]_reg                      3.1 s   147 inputs, 1373 AND nodes
    proved     xb_flit_o[253]_reg                      7.2 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[254]_reg                      5.5 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[255]_reg                      5.7 s   147 inputs, 1473 AND nodes
    proved     xb_flit_o[61]_reg                       3.3 s   147 inputs, 1510 AND nodes
    proved     xb_side_o[6]_reg                       86.3 s   586 inputs, 6409 AND nodes
    pass  equiv_cones   9 of 9 next states proved equal

Its planted case (``make a1-equiv-cones-bad``) was not run in run 18; it
last ran by hand on run 16's build, where it failed as it must (3 of 9
differ). The make command ended at 07:21.

4 The equiv row
===============

The ``irp_a1:equiv`` row keeps its ``tool:`` reason. Run 18 tried the
check again inside the release build (signoff 1.6d) and it left the same 9
of 14,983 register next states undecided, as in runs 15, 16 and 17 and in
the check run alone on run 16's A1 database. The cause is unchanged: A1's
synthesis maps the SEC-DED XOR trees differently from A0's, whose cells A1
keeps, the check's solver stops at 50,000 conflicts, and the command has
no setting for that limit. A1 is therefore not signed off, and the release
says so.

5 Per-change proofs on the current A0 database
==============================================

The proof of each change alone (the recipe of ``make a1-proof-a`` and
``a1-proof-b``: the change connected on A0's final database before routing
with ``flow/eco_a1.tcl``, then sign-off's ``rtl`` check of that netlist
against A0's RTL with that change's patch alone) last ran on run 12's
database. It ran again, by hand with ``signoff run ... -j 4`` in place of
the target's eight, on run 17's A0 final database, which has the same
SHA-256 as run 18's (section 1), at commit ``0121cde``:

* Change A: ``rtl`` passed in 1,724 s. All 588 outputs, 14,395 of 14,998
  register next states, 14,857 of 14,857 clocks and resets and 1,724 of
  1,731 macro inputs proved; the 610 of 47,031 compare points left rest
  on 64 random runs of 20,000 cycles, with 0 differences.
* Change B: ``rtl`` passed in 2,066 s. 588 outputs, 14,382 of 14,998
  register next states, 14,858 of 14,858 clocks and resets and 1,726 of
  1,731 macro inputs proved; 621 of 47,033 points on the random runs, 0
  differences.

The new target ``make a1-proof-bad`` is the planted case of these proofs:
it connects change A alone and proves it against the RTL with change B's
patch alone, and passes only if ``rtl`` fails. On run 17's A0 database
(``make a1-proof-bad NUM_THREADS=8``, 12 min) ``rtl`` failed as it must::

    fail registers 7 of 15004 registers' next states differ from the RTL: sa_req_port_o[0], sa_req_port_o[1], sa_req_port_o[2], sa_req_port_o[3], sa_req_port_o[4] and 2 more
    error macros 17 of 1731 macro inputs are undecided, with differences elsewhere: u_rt.g_copy[2].u_copy.u_macro/addr_in[0], ...
    rtl fail on change A against the RTL of change B: failed as it must

6 Pictures
==========

``18_routed.png`` is the routed layout of run 18's A0 without the supply
straps and fill, and ``irp_plan.png`` its placement, drawn by ``make
picture-final``.
