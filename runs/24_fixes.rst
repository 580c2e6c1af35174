.. ============================================================================
.. 24_fixes.rst
.. First layout of the RTL with the design fixes
.. ============================================================================

==============================================
Run 24: first layout of the RTL with the fixes
==============================================

1 Run
=====

Run 24 is ``make -k -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean checkout with an empty build folder and the locked limits beside it,
on an AMD EPYC machine with 15 cores. It started at 23:04 at commit
``5e68cc1``, the first commit with every RTL, bench and constraint change of
the design fixes (the body held behind a retried head, the withdrawn
compare-stage flit, the retry generators with the restore of a rewound VC
from records of flits in flight, the table write across a core reset, the
credit check, the PARITY count, the APB assertion, the reset synchronizers
and the APB crossing bound of 1000 ps). A first start at 22:57 without
``-k`` was stopped during placement, because the utilization check was
known to fail and would have kept A1 from starting.

The ECO stage aborted at 00:50 (section 4). After commit ``57f6571`` the
same build folder was taken on from the ECO stage at 01:16 in a checkout of
that commit; the stages before it were up to date by the hashes of their
inputs.

==================  ========  =======
stage               finished  minutes
==================  ========  =======
synthesis           22:59     2
floorplan           22:59     1
placement           23:14     10
spare cells, chains 23:15     1
clock tree          23:22     7
global route        23:49     27
detailed route      00:26     37
ECO (aborted)       00:50     24
==================  ========  =======

2 Synthesis and floorplan
=========================

Synthesis gives 92,663 cells (Yosys ``stat``, macros included; 86,746 for
release 1.1's RTL in the same flow), 15,337 flops against 14,856, and
11,898.0 um2 of cell outlines against 11,212.2::

    Outline: cells 11898.0 um2, macros 6741.5 um2, core 185.76 um square, 54.0% utilization

The frozen core therefore starts at 54.0%, outside the 52% +/- 1 of the
floorplan and utilization checks. The miss is listed in ``signoff/pending``
at that figure (commit ``a9db2bc``), and both checks print it as open.

3 Timing to detailed route
==========================

Setup at SS with 30 ps uncertainty, from each stage's summary:

=============================  ==========  ============  ===========
stage                          WNS (ps)    TNS (ps)      hold (ps)
=============================  ==========  ============  ===========
placement                      -1.5        -4.2          +9.6
clock tree                     -23.3       -464.9        +9.1 at FF
global route, before repair    -221.0      -390,055.3    --
global route, after repair     -61.5       -17,359.8     +13.9
detailed route, extracted      -71.3       -16,825.7     +11.8
=============================  ==========  ============  ===========

Releases 1.0 and 1.1 read -86 to -108 ps before repair at global route and
-8 to -30 ps after it. Of the 5,577 endpoints that failed before repair,
4,169 were in the list manager, worst ``u_rt.s2_target_q[0]`` to
``u_list.g_slot[85].meta[6]``: the route write of a head's result into the
slot metadata, whose net reaches 128 slot registers and, now, the 22
forwarding muxes of the records of flits in flight through a chain of five
buffers. The repair ended at ``u_list.g_pick[6].state[35]`` (-54.6 ps with
its 15 ps margin), on the restore path of a rewound VC (grant slot, the
next-slot table, the records and the pointer mux). The stage-5 compare
slack read +127.6 ps placed and +126.6 ps routed. Global and detailed route
had no overflow and no router marker.

A change of the list manager that moves the route write behind a register
and reads the granted flit's successor a cycle ahead was tried on its own
placement at four threads, outside this build, with ``make groute`` (global
route without repair, ideal clocks). On this run's placement the same
target read -61.6 ps in the list manager with 1,349 failing endpoints. The
change failed 532, but its worst path, from the table read through the
route result into the pick registers, read -165.0 ps, so it was not taken.

4 ECO stage
===========

The ECO stage read the routed database at -71.3 ps, and its steps brought
setup to -43.3 ps after legalization and to -20.4 ps after sizing by stage
delay::

    legal    setup   -43.3 ps  tns    -2522.5 ps  hold ss   21.9 ps  hold ff    7.0 ps
    sizing   setup   -20.4 ps  tns     -342.8 ps  hold ss   21.9 ps  hold ff    7.0 ps

Then OpenSTA aborted::

    /usr/include/c++/14/bits/stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...
    Signal 6 received
     7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

The useful-skew step read the endpoint of each path end of
``find_timing_paths`` inside a loop that also queried slacks, and a query
can update timing and free the path ends. Commit ``57f6571`` takes the
endpoints first, and does the same in the fix stage's hold loop.

``24_routed.png`` shows the detailed-routed database (``5_route.odb``),
drawn by ``flow/picture.tcl`` with ``PICTURE_STAGE=5_route`` and reduced to
320 pixels and 32 colours.

The ECO stage run again from 01:16 to 02:08 on the same routed database.
Its summary (``reports/5_eco_summary.txt``), on extracted wires after its
own route::

    before   setup   -71.3 ps  tns   -16719.8 ps  hold ss   12.0 ps  hold ff  -26.7 ps
    in_place setup    -7.8 ps  tns       -7.8 ps  hold ss   12.9 ps  hold ff  -20.0 ps
    after    setup   -30.0 ps  tns     -577.3 ps  hold ss    8.0 ps  hold ff   -3.4 ps
    setup_resized     266
    skew_buffers      37
    hold_swaps        288
    changed_cells     1028
    rerouted_nets     7459
    drc_violations    0

Release 1.1's ECO stage ended at -5.0 ps setup and -7.9 ps hold at FF. The
useful-skew step ran this time (37 buffers), and legalizing the hold
buffers and the larger cells cost 35 ps on the estimated wires, so the
stage left -30.0 ps for the fix stage, which only swaps cells in place.

5 Fix and final stages
======================

The fix stage (02:08 to 02:26) swapped 171 cells to SLVT for setup and 3
for slew, and had no hold move left at FF::

    before   setup   -30.0 ps  tns     -608.0 ps  hold ss    8.0 ps  hold ff   -3.4 ps
    swapped  setup   -22.9 ps  tns     -219.3 ps  hold ss    8.0 ps  hold ff   -3.4 ps
    after    setup   -22.9 ps  tns     -222.0 ps  hold ss    8.0 ps  hold ff   -3.3 ps

The final stage wrote ``6_final.odb`` and the GDS at 02:27.

6 A0 sign-off
=============

``signoff run signoff/irp.toml --record`` on the final database, beside
A0's own checks. Its lines as far as the session saw them::

    OPEN  size         1 of 2 items passed
            fail cells: 86592 cells (at most 72000), buffers and ties aside; 48000 planned [open: ...]
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.02293 ns (at least 0), u_rt.g_copy[1].u_copy.u_macro/rd_out[32] to pick_meta[165]_reg/D; 21 of 32186 endpoints miss, by 0.222 ns in all
            fail hold/func/FF: -0.003338 ns (at least 0), spare_33_clk_flop_1/QN to u_list.bypassed_bits_q[2]_reg/SI; 4 of 32178 endpoints miss, by 0.007424 ns in all

Hold also misses at TT by 0.5 ps on the same scan link, in both modes. Lock,
placement, structure, grid, bench (16 of 16), design, crossings (with the
reset crossing entries of the separate synchronizers), coverage, equiv,
macros, parasitics, electrical, corners, LVS, power, IR, routing, gatesim
(24 of 24), mutants, DRC, exceptions, clocks, constrained and sdc passed.

A0's own checks passed: ``insertion-check`` (347.1 ps at SS against 350,
mean 309.8 ps, latest sink ``ir_flit[298]``), ``spares-check`` (8 of 8),
``scan-shift`` (16 chains), ``vt-check`` (2.68% SLVT of 107,797 cells),
``util-check`` (open at the listed 54.02%), ``xcheck``,
``xcheck-route-bad`` (failed on its planted RTL as it must),
``bench-random``, ``views`` and ``views-check``.

7 A1
====

``make a1-eco`` stopped at the start of change B::

    Error: eco_a1.tcl, 648 the status write strobe has 1 address inputs, expected two

``flow/eco_a1.tcl`` finds the STATUS decode as the two inputs of the status
write strobe's gate whose cones hold only address registers. Synthesis of
the fixed RTL maps that strobe so that only one input of its gate is pure
address, so the script must find the decode in the strobe's cone instead.
A1 was not built, and its sign-off and own checks did not run.

The command ended (1,991 s, ``rtl`` last)::

    SIGNOFF FAIL irp (not signed off): 26 passed; failed: slack; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/irp/report.json``):

=================================  ==========================================
item                               run 24
=================================  ==========================================
setup, func, SS                    -22.9 ps, 21 endpoints, ``u_rt.g_copy[1]``
                                   read data to ``pick_meta[165]``
hold, FF (both modes)              -3.3 ps, 4 endpoints, ``spare_33_clk_flop_1``
                                   to ``u_list.bypassed_bits_q[2]`` (scan link)
equiv                              15,470 of 15,470 registers, 1,731 of 1,731
                                   macro inputs
rtl                                14,669 of 15,468 registers and 1,714 of
                                   1,731 macro inputs proved, the rest in
                                   random runs without a difference
static drop VDD, VSS               1.73% (12.1 mV), 1.48% (10.3 mV)
power, workload at TT              125.1 mW
wire length                        760,736 um
cells placed, utilization          107,797, 62.92%
coverage, mutants                  99.5% lines, 99.4% branches; 100%, 100%
=================================  ==========================================

``runs/signoff.csv`` holds the command's record of this run.

8 Not checked
=============

A1 was not built (section 7), so none of its checks ran. A0's ``slack``
fails, so A0 is not signed off.
