.. ============================================================================
.. 19_fix_stop.rst
.. Build from empty that stopped in the fix stage
.. ============================================================================

==================================================================
Run 19: build from an empty folder that stopped in the fix stage
==================================================================

1 Run
=====

Run 19 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``6d3ec42`` with an empty build folder, started
at 16:32. It is the first build after the reset flags of the RTL
assertions (commit ``054fe00``), which change the synthesized netlist:
``1_synth.v`` has 86,734 cells (SHA-256 ``d46e8254...``) against the 86,991
of release 1.0 (``4ba57a66...``, the netlist that the same stage writes at
``49075fe`` on this machine). A1's netlist has 86,473 cells. A0 was
therefore built again from synthesis. The stages ran faster than in run
18, on a machine with no other job.

===================  ========  ==========
stage                finished  minutes
===================  ========  ==========
synthesis            16:34     2
floorplan            16:35     1
placement            16:43     8
spare cells, chains  16:45     2
clock tree           16:49     4
global route         16:54     5
detailed route       17:29     35
ECO                  17:55     26
fix                  17:58     stopped
===================  ========  ==========

The new netlist starts worse at placement and ends better after routing.
The figures below come from the stages' summaries (``reports/*_summary.txt``).

======================  ============  ===========
item                    run 18        run 19
======================  ============  ===========
WNS placed              -1.0 ps       -10.5 ps
TNS placed              -4.5 ps       -212.6 ps
compare slack placed    not recorded  +155.9 ps
WNS routed, before ECO  -30.8 ps      -13.0 ps
ECO after, setup        -1.5 ps       -6.7 ps
ECO after, hold at FF   +3.2 ps       -7.8 ps
ECO router markers      1             0
======================  ============  ===========

The placed misses are APB register writes from ``reg_addr[7]`` into
``cfg_credit``, which global route's repair closed (WNS 0.0 ps, worst +7.5
ps, overflow 0).

2 Stop
======

The fix stage swapped four cells for setup (``pick_meta[111]`` and
``pick_meta[240]`` with a cell of each path, setup -6.7 to +7.3 ps) and
three for slew, and then stopped::

    swapped  setup     7.3 ps  tns        0.0 ps  hold ss   22.7 ps  hold ff   -7.8 ps
    ECO fix: the ECO left 0 markers on 0 signal nets:
    Error: eco_fix.tcl, 317 the design has unrouted nets after the fix

``design_is_routed -verbose`` on the same database named the nets on the
pins of the swapped cells (``net14102``, ``net20670``, ``_001016_`` and
more): a swap leaves them without wires. In runs 17 and 18 the ECO left one
marker, so the marker loop ran the detailed router, which also routed these
nets, and the fault did not show. The stage's comment that a swapped cell
keeps its wires was wrong.

The hold miss was one path, which the fix stage had no means to repair::

    u_buf.u_sram.write_data[233]_reg/QN  (SDFHx1, LVT)
    _089875_/Y                           (INVx2, LVT)
    place17827/Y                         (BUFx2, LVT)
    u_buf.u_sram.g_macro[3].u_macro/wdata_in[41]   slack -7.8 ps at FF

3 Fix
=====

Commit ``82cd767`` changes ``flow/eco_fix.tcl`` in two places. A round of
the marker loop also runs while any net is unrouted. A new step slows the
paths under the 5 ps hold floor at FF in place: each data cell of the path
may become a cell of the same function with a weaker drive, a hold buffer
for a buffer, or its LVT twin, no wider than itself, and the change stands
only where hold at the endpoint improves, setup at SS keeps its target and
the output slew stays within 300 ps.

The changed stage ran by hand on run 19's ECO database at four threads
(the stage's own recipe runs at eight), from 18:49 to 19:20::

    ECO fix: _089875_ INVx2_ASAP7_75t_L -> INVx1_ASAP7_75t_L: hold at u_buf.u_sram.g_macro[3].u_macro/wdata_in[41] -7.8 -> 8.1 ps, setup 7.3 -> 7.3 ps
    ECO fix: 1 hold endpoints under 5.0 ps at FF, 1 cells slowed, worst hold at FF 5.1 ps
    ECO fix: round 1 routes 0 marker nets and 27 nets on window edges
    ECO fix: round 1 leaves 0 markers
    after    setup     7.3 ps  tns        0.0 ps  hold ss   22.7 ps  hold ff    5.1 ps

Run 19 was not continued. Run 20 is the release build at ``82cd767``.
Nothing after the fix stage ran in run 19, so it has no sign-off.
