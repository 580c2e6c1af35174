.. ============================================================================
.. 06_pick_and_compare.rst
.. RTL changes to the list pick and the stage-5 compare
.. ============================================================================

================================================
Run 6: list pick, stage-5 compare and ECC flags
================================================

1 Run
=====

Run 6 took the RTL of commit ``f08fb29`` through the flow of run 5 (commit
``3861a23``) with ``make place`` on three threads, in its own build folder, and global
route then ran on the placed database with ``flow/groute.tcl``. The SRAM
figures rest on typical-only views and are estimates.

2 Changes
=========

The RTL changes followed the worst paths of runs 4 and 5.

- The refused VC is held as a one-hot register, which removes a 3-bit decode
  at the start of the list pick.
- The list's not-empty flag is registered, in place of an 8-bit compare of
  the length at the start of the pick.
- The port order of the final compare is taken in stage 4 and registered, so
  the 6-bit port comparator leaves the stage-5 path.
- The non-minimal choice is applied as the last select of the request, so
  that only the final multiplexer waits on it.
- The class bit drives the 384 class multiplexers of the estimate unit from
  four copies, each checked equal by an assertion.
- Route writes no longer wait on the parity result, and the ECC flags no
  longer wait on the write-through select.

3 Results
=========

The table below compares runs 5 and 6.

=============================  ==============  ==============
figure                         run 5           run 6
=============================  ==============  ==============
cells at synthesis             83,727          85,570
setup WNS, placement           -53.1 ps        -2.2 ps
setup TNS, placement           -6,160 ps       -11.7 ps
failing endpoints              728             10
stage 5 compare slack, place   +31.6 ps        +98.2 ps
setup WNS, global route        -74.2 ps        -36.9 ps
setup TNS, global route        -41,549 ps      -6,767 ps
stage 5 compare slack, route   +12.2 ps        +80.7 ps
overflow, block and row        0 / 0           0 / 0
instances after placement      94,507          95,421
cell area after placement      12,781 um2      12,922 um2
SLVT share                     2.0%            1.4%
core side                      not recorded    186.84 um
=============================  ==============  ==============

The worst slack by unit is +6.4 ps in ``irp_regs``, +3.4 ps in ``irp_xb_tx``,
+14.0 ps in ``irp_sel`` and -2.2 ps in ``irp_list`` (10 endpoints).

4 Diagnosis
===========

Placed timing is now within the 5% target. The stage-5 compare ends 1.8 ps
short of the +100 ps kept for the respin. After ``u_tie_nonmin`` a single gate
drives a fanout of 9, and after ``u_tie_final`` an OR3 and a NOR2 spread the
choice to the request fields::

     9    7.1   40.9   44.7  348.8 v u_sel.g_chain[1].u_tie_nonmin/_4_/Y (OA31x2_ASAP7_75t_L)
     2    8.1   47.4   44.0  559.0 v u_sel.u_tie_final/_4_/Y (OA31x2_ASAP7_75t_L)
     7    9.3  117.0   65.1  647.4 ^ _134558_/Y (OR3x1_ASAP7_75t_L)
    17   14.2  145.3   97.6  745.0 v _134560_/Y (NOR2x1_ASAP7_75t_L)

The path has positive slack, so placement repair leaves it alone. The list
read-port refill (``owner_vc_q`` to ``read_slot``, a 128-slot decode and the
metadata read multiplexer) is the worst remaining path and needs the read
slot registered a cycle earlier.

At global route the worst units are ``irp_list`` (-36.9 ps, 481 endpoints),
``irp_regs`` (-16.1 ps), ``irp_xb_tx`` (-10.3 ps) and ``irp_sel`` (-9.8 ps).

5 Not checked
=============

No repair ran after global route. Hold was looked at only at SS with ideal
clocks. The floorplan check passed its 17 items and the early sign-off run
passed on this database.
