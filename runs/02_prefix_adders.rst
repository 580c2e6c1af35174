.. ============================================================================
.. 02_prefix_adders.rst
.. Prefix carries, LVT mapping and setup repair
.. ============================================================================

==============================================
Run 2: prefix carries, LVT mapping and repair
==============================================

1 Run
=====

The RTL of run 1 was synthesized again with the changes that run 1 called for:
Kogge-Stone carries, the three-round ABC script, mapping to LVT alone, and a
setup repair with Vt swap after ``repair_design``. The run went through
``make place`` and then global route on the placed database. The SRAM figures
rest on typical-only views and are estimates.

2 Results
=========

The table below compares the two runs.

=============================  ==============  ==============
figure                         run 1           run 2
=============================  ==============  ==============
cells at synthesis             57,483          72,561
standard cell area, synthesis  8,257 um2       9,321 um2
core side                      170.64 um       176.04 um
instances after placement      74,302          82,368
setup WNS, placement           -1016.4 ps      -553.1 ps
setup TNS, placement           -1,603,946 ps   -758,421 ps
setup WNS, global route        not run         -667.4 ps
stage 5 compare slack          -85.7 ps        -108.2 ps
SLVT share                     0.0%            2.6%
overflow, whole block          not run         0
overflow, buffer row and band  not run         0
=============================  ==============  ==============

The repair started from -789 ps. It swapped 2,191 cells to SLVT and upsized
176 before it stopped::

       0* | ... | -789.098 |  -132558.3 |  -982977.0 |   5120 | pick_meta\[142\]_reg/D
    final | ... | -553.200 |   -99226.9 |  -762851.8 |   5059 | u_list.g_pick\[5\].next\[5\]_reg/
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global route used 22.5% of the resources with no overflow on any layer. M7
carries 1% of its capacity and M5 11%, so the floorplan leaves routing room,
also over the buffer row where the flit paths cross::

    M2              641728        242587           37.80%             0 /  0 /  0
    M7              533720          5122            0.96%             0 /  0 /  0
    Total          4009458        900935           22.47%             0 /  0 /  0

3 Diagnosis
===========

The flow changes took 460 ps off the worst path and halved TNS, at the cost of
13% more cell area at synthesis and a core 5.4 um wider. The remaining misses
are in the RTL. The worst slack by unit at global route is listed below.

============  ==========  ==================
unit          worst ps    failing endpoints
============  ==========  ==================
irp_list      -667.4      4230
irp_est       -660.9      32
irp_sel       -556.4      706
irp_regs      -509.9      183
fakeram       -91.2       18
irp_xb_tx     -57.9       17
============  ==========  ==================

All of the worst paths start at ``free_vc[0]_reg`` and end in the slot pick of
the list manager (``pick_meta``, ``u_list.g_pick[5].next``) or in the
estimate weights. The stage 5 compare spends 230 ps and 300 ps in the two
weight compares and another 350 ps after ``u_tie_final`` before
``u_sel.speculative_q[52]_reg``, so it misses by 108 ps where the respin needs
+100 ps.

The crossing from the APB request registers into the core registers
(``reg_addr[10]_reg`` to ``cfg_credit[13]_reg``) missed its 1000 ps bound by
347 ps. The core acts on these fields only after the request has passed both
synchronizer stages and an edge detector, so the bound from ``pclk`` to
``clk`` is now two clk periods. The bound back into ``pclk`` stays at one.

Global route reads 114 ps worse than the placement estimate, because most
wires sit on M2 and M3. Upper layers are almost empty, so layer assignment can
recover part of it once the RTL paths are short.

4 Fix
=====

The flow keeps the run 2 settings. The RTL must shorten the list manager's
pick, register the counter strobes and cut the logic after the final
tie-break, with the per-unit paths in ``3_place_unit_paths.rpt`` as the guide.

5 Not checked
=============

Hold was read at SS with ideal clocks only. The scan chains are not stitched.
The early sign-off run on this placement failed ``sdc`` in shift mode, because
the functional ports carry their budgets there and the configuration gives no
``[[timing.port]]`` entry for them in that mode.
