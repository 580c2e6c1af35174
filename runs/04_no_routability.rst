.. ============================================================================
.. 04_no_routability.rst
.. Global placement without routability rounds
.. ============================================================================

==============================================
Run 4: global placement without routability
==============================================

1 Run
=====

Run 4 took the RTL of the time through the flow of run 3, with the
routability rounds of global placement turned off. Global route ran on the
placed database. The SRAM figures rest on typical-only views and are
estimates.

2 Results
=========

The table below compares runs 3 and 4. The RTL changed between them as well,
so the timing figures do not measure the placer alone.

=============================  ==============  ==============
figure                         run 3           run 4
=============================  ==============  ==============
cells at synthesis             74,618          74,916
instances after placement      84,516          85,223
routability rounds             7               0
setup WNS, placement           -233.5 ps       -75.9 ps
setup TNS, placement           -531,883 ps     -282,087 ps
setup WNS, global route        -317.2 ps       -150.5 ps
stage 5 compare slack, place   +20.6 ps        +55.5 ps
stage 5 compare slack, route   -5.3 ps         +35.4 ps
SLVT share                     1.8%            4.3%
overflow, whole block          0               0
overflow, buffer row and band  0               0
=============================  ==============  ==============

Without the routability rounds global route still found no overflow, and the
track use is unchanged::

    M2              659319        260623           39.53%             0 /  0 /  0
    M7              548021          7948            1.45%             0 /  0 /  0
    Total          4127888        973284           23.58%             0 /  0 /  0

The setup repair started at -320 ps and stopped at -75 ps after 3,780 Vt swaps
and 612 upsizes::

       0* | ... |  -320.073 |   -48883.5 |  -817862.4 |   5289 | u_list.g_pick\[1\].foll
    final | ... |   -75.027 |   -20383.6 |  -278196.8 |   5240 | u_list.g_pick\[0\].foll

3 Diagnosis
===========

The routability rounds bought nothing that global route can see, so they stay
off. Global route reads 75 to 110 ps worse than the placement estimate in
every run so far, because the short nets sit on M2 and M3. The worst units at
global route are ``irp_est`` (-150.5 ps), ``irp_list`` (-141.8 ps, 4,584
endpoints), ``irp_xb_tx`` (-115.0 ps) and ``irp_sel`` (-102.1 ps).

4 Fix
=====

Run 5 adds the fanout limit of 24 for repair, for the wide selects found in
run 3.

5 Not checked
=============

The place stage of this run stopped after writing its database, because its
script was edited while it ran. Its constraint and supply checks were run
again by hand, and ``scripts/check_floorplan.tcl`` passed all 17 items.
Hold was read at SS with ideal clocks only, and the chains are not stitched.
