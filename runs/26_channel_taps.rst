.. ============================================================================
.. 26_channel_taps.rst
.. Clock taps in the table macro channels, judged at global route
.. ============================================================================

=====================================================
Run 26: clock taps in the table macro channels
=====================================================

1 Run
=====

Run 25's latest clock sinks were the registers in the two 8 um channels
between the table macros, whose grid-square taps stand across a macro (run
25, section 5). Run 26 tries a tap of their own for each channel and row.
It reran only the clock tree stage and global route with repair, on run
25's stitched database (``4_dft.odb``, commit ``46ec36f``), with
``flow/cts.tcl`` changed as in ``26_channel_taps.patch`` (the output of
``git diff flow/cts.tcl`` in a scratch checkout), eight threads, from 07:45
to 08:22. The change is not in the flow.

The patch finds the channels from the table macros' outlines and puts a
BUFx16f at the middle of each channel in rows 2 and 3, fed by the branch of
that square. Sinks inside a channel move to its tap: 75 and 37 in the
channel west of copy 1, 92 and 116 in the one west of copy 2 (320 in all).
The corner tap ``clk_tap_0_3`` was left with no sink, which a flow change
would have to remove.

2 Results
=========

Setup at SS after the global-route repair, from the stage summary and the
unit report:

==============================  ============  ============
item                            run 25        run 26
==============================  ============  ============
WNS, before repair (ps)         -340.7        -296.1
TNS, before repair (ps)         -562,570.5    -150,857.5
WNS, after repair (ps)          -40.3         -350.2
TNS, after repair (ps)          -2,227.3      -2,186.8
list manager (ps, endpoints)    -25.3, 244    -13.9, 79
estimate unit (ps, endpoints)   -40.3, 5      -350.2, 13
table macro inputs (ps)         +34.0         -219.9
hold (ps)                       -9.5          +3.3
==============================  ============  ============

The list manager's paths gained, but two wires decided the worst slack.
On ``est_i[60]`` the global-route stage's hold buffer, an HB4xp67, drives
36.4 fF to the input buffer (305 ps), the same fault that the ECO stage
showed in run 25. Table copy 2's ``addr_in[0]`` is driven by an AO21x1
through 46.5 fF (170 ps, and 191 ps of wire to the pin). The table macro
of the worst list path is still clocked at 372.3 ps against 258.9 ps at
its capture register, because the macros hang on register leaves after
the tree is built and the channel taps do not reach them.

3 Conclusion
============

Channel taps alone do not close the block. The weak drivers on long nets
(hold buffers at the ``est_i`` inputs, a table address driver) and the late
clock of the table macros must be mended with them. The change is kept as
a patch for that work and was not taken into the flow.
