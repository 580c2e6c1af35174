.. ============================================================================
.. runs.rst
.. Flow runs of irp and their figures
.. ============================================================================

===========
Flow runs
===========

1 Runs
======

Every run below was made with ``make`` on eight threads at ``N_INT`` = 2. The
timing figures are at the SS corner with ideal clocks, 30 ps setup
uncertainty and 5% derates, and the SRAM arcs rest on typical-only views, so
they are estimates. Overflow is the total of global route. DRC is not counted
before detailed routing.

The table lists the stage each run reached and its figures.

===  ===========  ==========  ============  =======  ========  =====  ==========  =====================
run  stage        WNS (ps)    TNS (ps)      hold     overflow  DRC    area (um2)  record
                                            (ps)
===  ===========  ==========  ============  =======  ========  =====  ==========  =====================
1    place        -1016.4     -1,603,946    +9.3     not run   --     10,367      01_first_placement
2    global route -553.1      -758,421      +9.4     RUN2_OF   --     10,884      02_prefix_adders
===  ===========  ==========  ============  =======  ========  =====  ==========  =====================

2 Layout
========

The picture ``irp_layout.png`` shows the placement of run 2 without the
supply straps. The table macros stand in the north-west corner and the
buffer row in the south band.
