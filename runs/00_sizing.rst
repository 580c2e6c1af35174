.. ============================================================================
.. 00_sizing.rst
.. Cell counts at the first synthesis and the choice of N_INT
.. ============================================================================

==========================================
Run 0: first synthesis and choice of N_INT
==========================================

1 Run
=====

The first RTL that elaborated in full, before the changes of run 1, was
synthesized at each allowed value of ``N_INT``. Only the parameter changed
between the three runs. The cells and the area include the macros.

2 Results
=========

The table lists the counts at synthesis.

=======  ======  ==========  ============  =================
N_INT    macros  cells       area (um2)    difference to 2
=======  ======  ==========  ============  =================
1        11      56,372      13,334        -3.3% cells
2        12      58,302      14,992        --
3        13      60,192      16,590        +3.2% cells
=======  ======  ==========  ============  =================

3 Choice
========

The plan sizes the block at about 48,000 final instances with ``N_INT`` = 2.
Every setting is far above that, and ``N_INT`` moves the count by about 3% a
step, so it is not the lever the plan expected. The excess comes from the slot
metadata and the per-VC pick state of the list manager, which synthesis keeps
in flops (about 7,800 of the 14,700 ``clk`` flops).

``N_INT`` = 1 would come 3% nearer the planned size, at the cost of one of the
two non-minimal candidates and one table macro. The gain does not bring the
block near its plan, so ``N_INT`` stays at 2, which keeps the two non-minimal
candidates and the twelve macros of the requirements' function. The size is
to be recovered in the list manager before RTL freeze, where it also decides
whether the flops fit 15 scan chains of under 650 flops.

4 Not checked
=============

The counts are from synthesis alone. Placement adds buffers, tap cells and
repair cells, which took run 4 from 74,916 cells to 85,223 instances.
