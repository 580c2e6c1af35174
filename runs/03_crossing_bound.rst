.. ============================================================================
.. 03_crossing_bound.rst
.. Two-cycle bound on the APB request fields
.. ============================================================================

============================================
Run 3: two-cycle bound on the APB requests
============================================

1 Run
=====

Run 3 took a later RTL, with registered counter strobes, through the flow of
run 2. The functional constraints now bound the crossing from ``pclk`` to
``clk`` to 2000 ps and keep 1000 ps back into ``pclk``. Global route ran on
the placed database. The SRAM figures rest on typical-only views and are
estimates.

2 Results
=========

The table below compares runs 2 and 3.

=============================  ==============  ==============
figure                         run 2           run 3
=============================  ==============  ==============
cells at synthesis             72,561          74,618
core side                      176.04 um       178.20 um
instances after placement      82,368          84,516
setup WNS, placement           -553.1 ps       -233.5 ps
setup TNS, placement           -758,421 ps     -531,883 ps
setup WNS, global route        -667.4 ps       -317.2 ps
stage 5 compare slack, place   -108.2 ps       +20.6 ps
stage 5 compare slack, route   -144.0 ps       -5.3 ps
SLVT share                     2.6%            1.8%
overflow, whole block          0               0
overflow, buffer row and band  0               0
=============================  ==============  ==============

Global route again used under a quarter of the tracks::

    M2              659802        258065           39.11%             0 /  0 /  0
    M7              548021         11137            2.03%             0 /  0 /  0
    Total          4128371        979064           23.72%             0 /  0 /  0

3 Diagnosis
===========

The counter paths of ``irp_regs`` are gone (worst -3.6 ps), and no crossing
misses its bound. The remaining misses are the slot pick of ``irp_list``
(-233.5 ps, 4,561 endpoints), the steering of ``irp_sel`` from the table
macro output (-230.9 ps) and the class select of ``irp_est`` (-151.0 ps).

The ``irp_list`` path spends 290 ps in a chain of four buffers that spread
one select to about 160 mux inputs::

     3   12.6   58.7  454.1 v place15649/Y (BUFx5_ASAP7_75t_SL)
    11   17.7   62.9  516.9 v place15629/Y (BUFx5_ASAP7_75t_L)
    36   36.5   56.0  573.0 v place15622/Y (BUFx6f_ASAP7_75t_L)
    52   43.3   89.5  662.5 v place15618/Y (BUFx6f_ASAP7_75t_L)
    36   29.4   78.5  741.0 v place15617/Y (BUFx5_ASAP7_75t_SL)

The ``irp_est`` path has the same shape: ``steer_class_reg`` reaches about 380
mux inputs through four buffers with up to 80 loads each, 420 ps in all.

The placer ran seven routability rounds on about 190 overflowed tiles of its
own estimate, while global route of runs 2 and 3 found no overflow at all.

4 Fix
=====

Routability mode is taken out of global placement (run 4). Repair gets a
fanout limit of 24, so wide selects are spread by a tree instead of a chain
(run 5). The limit is set in the placement session only and is not part of
the constraints.

5 Not checked
=============

Hold was read at SS with ideal clocks only, and the chains are not stitched.
