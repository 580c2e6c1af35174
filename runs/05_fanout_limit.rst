.. ============================================================================
.. 05_fanout_limit.rst
.. Fanout limit for repair on the current RTL
.. ============================================================================

=================================
Run 5: fanout limit for repair
=================================

1 Run
=====

Run 5 added a fanout limit of 24 for repair to the flow of run 4 and took the
RTL of the time, which had grown by 8,800 cells at synthesis (14,711 flops
against 13,090). It went through ``make place``, then global route, the
floorplan check and an early sign-off run on the placed database. The SRAM
figures rest on typical-only views and are estimates. This is the database
that ``build/irp/3_place.odb`` holds.

2 Results
=========

The table below compares runs 4 and 5.

=============================  ==============  ==============
figure                         run 4           run 5
=============================  ==============  ==============
cells at synthesis             74,916          83,727
core side                      178.20 um       184.68 um
instances after placement      85,223          94,507
cell area after placement      11,392 um2      12,781 um2
setup WNS, placement           -75.9 ps        -53.1 ps
setup TNS, placement           -282,087 ps     -6,160 ps
setup WNS, global route        -150.5 ps       -74.2 ps
setup TNS, global route        -412,367 ps     -41,549 ps
stage 5 compare slack, place   +55.5 ps        +31.6 ps
stage 5 compare slack, route   +35.4 ps        +12.2 ps
SLVT share                     4.3%            2.0%
overflow, whole block          0               0
overflow, buffer row and band  0               0
=============================  ==============  ==============

The repair started from -187 ps and left 471 failing endpoints::

       0* | ... | -186.660 |   -19644.5 |  -443617.7 |   5423 | u_list.g_slot\[21\].met
    final | ... |  -23.887 |   -16369.6 |    -3062.2 |    471 | pick_meta\[268\]_reg/D

The worst slack by unit at placement and at global route is listed below.

============  ===========  ===========  ==================
unit          place (ps)   route (ps)   failing at route
============  ===========  ===========  ==================
irp_xb_tx     -17.7        -74.2        219
irp_list      -53.1        -61.8        2336
irp_regs      -1.4         -19.9        59
irp_sel       +18.5        -2.4         5
irp_est       +36.1        -0.8         1
============  ===========  ===========  ==================

Global route used 23.8% of the tracks with no overflow. The floorplan check
passed all 17 items, and the early sign-off run passed lock, placement,
exceptions, constrained and sdc.

3 Diagnosis
===========

The estimate class select and the steering of ``irp_sel`` now pass, because
repair builds trees instead of chains. Most of the instance growth comes from
the RTL, since synthesis to placement added 10,800 instances in both runs.
The placed WNS of -53.1 ps is 3 ps short of the goal of -50 ps. The stage 5
compare keeps +31.6 ps at placement, short of the +100 ps that the respin
needs.

The worst list path runs from ``u_list.owner_vc_q[1]_reg`` to
``u_list.g_pick[5].state[29]_reg``. It crosses the block once, and a
``BUFx6f`` behind the long wire takes 147 ps::

     7   42.9   34.4  363.2 v place18225/Y (BUFx10_ASAP7_75t_L)
     2    1.8  147.2  510.4 v place18200/Y (BUFx6f_ASAP7_75t_SL)

The crossbar output registers lose 55 ps from placement to global route. Most
short nets stay on M2 and M3, while M5 to M7 carry under 11% of their tracks.

4 Open
======

The 94,507 placed instances are close to the ceiling of 96,000 in the
specification's limits before clock tree and hold buffers. The list manager
holds 7,788 flops and the selector 2,645, against the plan's 128 x 36 bits
and about 600. A setup repair after global route, with its parasitics, is the
next flow step. The stage 5 margin needs shorter logic after the final
tie-break in the RTL.

5 Not checked
=============

Hold was read at SS with ideal clocks only, and the chains are not stitched
(each scan input takes its own flop's output). No clock tree was built, so
the insertion delay and port skew are not known.
