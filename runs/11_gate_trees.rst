.. ============================================================================
.. 11_gate_trees.rst
.. Stronger clock gates, longer detailed route, first ECO
.. ============================================================================

==========================================================
Run 11: stronger clock gates, longer route and first ECO
==========================================================

1 Run
=====

Run 11 restarted from run 10's stitched database (``4_dft.odb``, same RTL)
in ``build/irp_b``, on eight threads. Two changes were made, each for a
miss of run 10:

* The clock gates and their clones are ICGx4 and drive their trees without
  the tree builder's root buffer (commit ``ed6f249``). In run 10 the
  write-through flops behind the ICGx1 clone in grid square 2,0 were the
  latest sinks, at 359.2 ps against the limit of 350.
* Detailed route runs to iteration 15 instead of 1 (commit ``2e4ddcb``),
  because run 10 stopped at 4,044 markers.

The timing ECO (``flow/eco.tcl``) then ran on the routed database. Its
repair resized 6 cells, swapped the pins of one and added 20 hold buffers,
but its detailed route stopped twice with DRT-1231 on the scan-enable pin
of a flop that had no access point left (``u_list.free_q[19]_reg/SE``, then
``u_buf.wt_data_q[534]_reg/SE``), about ten minutes into each attempt, and
the third attempt was stopped. The final stage therefore ran by hand on the
routed database, as in run 10, and the ECO stage was taken out of the chain
to ``final``. Sign-off ran with ``--only`` on the checks that the layout
changes; the RTL, the SDC and the netlist function are those of run 10.

2 Results
=========

The table compares runs 10 and 11 from the clock tree on. Timing is at SS,
extracted after detailed route, with typical-only SRAM views, so it is an
estimate.

=====================================  ===============  ===============
figure                                 run 10           run 11
=====================================  ===============  ===============
latest sink after the tree, estimated  373.5 ps         349.1 ps
hold cells                             10,363           10,396
setup WNS before / after repair, GRT   -36.0 / 0.0 ps   -38.5 / -0.1 ps
router markers, iterations 0 to 3      30,031 / 4,044   29,851 / 4,037
                                       / -- / --        / 2,812 / 166
router markers at the end              4,044            7 (iterations
                                                        5 to 10)
detailed route time                    58 min           84 min
setup WNS / TNS, extracted             -0.9 / -0.9 ps   -10.3 / -21.7 ps
stage-5 compare slack, extracted       +115.7 ps        +117.2 ps
insertion delay, routed SPEF           359.2 ps         326.6 ps
=====================================  ===============  ===============

The seven setup misses of run 11 are six crossbar output registers
(``irp_xb_tx``, worst -10.3 ps) and one list register (-1.2 ps). The own
checks on the final database passed: insertion delay at 326.6 ps (worst sink
``xb_flit_o[316]``), spare cells 8 of 8 (2.26% of 113,351 instances), scan
shift through all 16 chains, SLVT 0.25% of cells and starting utilization
51.43%.

3 Sign-off
==========

``signoff run signoff/irp.toml -D build=build/irp_b --only`` ran on
routing, antenna, drc, lvs, slack, clocks, electrical, structure, gatesim,
power, ir, parasitics, corners, placement, macros and grid. The table gives
the checks that changed from run 10.

===========  ==================================  ==============================
check        run 10                              run 11
===========  ==================================  ==============================
structure    22 pins without an entry            passed
lvs          145 shorts                          passed
electrical   9 slews of 322.1 ps                 passed
drc          52 markers in 7 rules               2 markers in 2 rules
routing      4,044 router markers                3 markers at the clk pin
slack        setup -0.9 ps, hold -7.2 ps at FF   setup -10.3 ps, hold -2.0 ps
gatesim      reset_core, scan-mode case          unchanged
ir           VDD 15.0%, VSS 5.5%                 unchanged
===========  ==================================  ==============================

The two DRC markers lie on the clock trunk where its M7 wire turns beside
the ``clk`` pin at (95.6, 0.2): a bend (M7.AUX.3) and a horizontal width of
twice the minimum (M7.W.3), which the trunk's double-width rule gives.
Freeing scan_mode in the configuration left the gate-level failure as it
was. The next-state logic of ``lnk_rdy_o`` in the flattened netlist was
traced by hand and reads as the RTL's, with both reset terms bypassed by
scan_mode, so the cause is still open. ``clocks`` had not finished when
this record was written, because its timing audit runs for over an hour on
one thread.

4 Next run
==========

Both pins that lost their access points were scan-enable pins, and the ECO
had removed the wires of every net on a changed cell or its neighbours,
scan-enable branches included. Whether that removal or a hold buffer on a
scan-enable net took the access away has not been found. The drop needs
denser straps aligned with the bumps, which changes the floorplan stage.
