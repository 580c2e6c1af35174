.. ============================================================================
.. integration.rst
.. Integration notes of irp and irp_a1
.. ============================================================================

============================
Mistle-IRP integration notes
============================

1 Block
=======

Mistle-IRP is the adaptive-routing input port of one port of the 64-port
switch, hardened as one flat block on ASAP7 for 1.0 GHz. The die is 190.08 um
square and holds a core of 185.76 um square, 2.16 um inside each die edge. It
contains twelve SRAM macros (three 256x128 route table copies in the
north-west corner, nine 128x64 buffer macros in one row near the south edge)
and about 106,000 standard-cell instances, with no partition below it.
Signals use M1 to M7, and M8 and M9 carry the supply only. Two revisions are
delivered, A0 (level ``irp``) and its metal-only respin A1 (level
``irp_a1``). Both have the cell name ``irp``, so the top takes one of them by
its build folder.

2 Pins
======

Each group of pins lies on the edge that faces the part of the switch it
connects to. The ``clk`` pin is fixed, and ``place_pins`` places every other
pin inside the region of its group, so exact positions are read from the LEF
abstract. Regions are in um along the edge from the south-west corner of the
die. Pins keep 2 um clear of each corner and at least two tracks apart. The
groups are listed below.

================  ====================================  ====  ================  ======  ====
group             ports                                 edge  region (um)       layers  bits
================  ====================================  ====  ================  ======  ====
link, receive     ``lnk_*`` inputs                      W     3.16 to 101.62    M4, M6  529
link, credits     ``lnk_crd_o``, ``lnk_rdy_o``          W     3.16 to 101.62    M4, M6  9
estimate bus      ``est_i``                             N     whole edge        M5, M7  768
switch allocator  ``sa_req_*`` (16 out), ``sa_gnt_i``   E     103.62 to 186.92  M4, M6  17
crossbar          ``xb_*``                              E     3.16 to 101.62    M4, M6  529
core clock        ``clk``                               S     x = 95.056        M7      1
core reset        ``rst_n``                             S     whole edge        M5, M7  1
APB               ``pclk``, ``presetn``, ``apb_*``      S     whole edge        M5, M7  83
test              ``scan_*``                            S     whole edge        M5, M7  34
================  ====================================  ====  ================  ======  ====

The ``clk`` pin is 0.032 x 0.256 um on M7 at the south centre, where the
clock trunk starts. The block does not read ``lnk_side_i[15:7]``,
``lnk_side_i[3]`` (the class is taken from VC[2]), ``apb_paddr_i[1:0]`` or
``apb_penable_i``, and it drives ``xb_side_o[15:7]`` at 0. The top still
drives every input.

3 Clocks
========

The core clock ``clk`` runs at 1000 ps (1.0 GHz). The APB clock ``pclk`` runs
at 5000 ps or any longer period, at any phase to ``clk``. In scan shift both
run at 10000 ps. Every path between them is an APB handshake crossing with
two-stage synchronizers, bounded by ``set_max_delay -ignore_clock_latency``
(1000 ps each way, 10000 ps in shift) with no hold check. The top must keep
the clocks unrelated. The SDC sets an uncertainty of 30 ps for setup and 10 ps
for hold on both clocks in both modes.

The insertion delay of ``clk`` is at most 350 ps at SS, the limit shared with
the crossbar and allocator blocks on the far side of the port paths. The
target is 300 ps. In run 22 (release 1.1) it is 342.7 ps at SS with routed
parasitics, 7.3 ps under the limit, with a mean of 304.8 ps and a minimum of
241.0 ps over 14,982 sinks. The latest sink is the clock pin of
``u_regs.counter[92]``, an event counter bit of the register unit, and 21 of the
sinks are clock pins of the twelve macros. Release 1.0 (run 18) read 349.2
ps, 0.8 ps under the limit, with a table macro's clock pin as the latest
sink. The ECO stage makes the clock buffers and clock gates on the latest
sinks' paths SLVT to hold the limit, so the target is not met (section 9).

The main branch, whose RTL carries the design fixes after release 1.1, was
laid out in run 28 (not a release; see section 9): there the latest sink
is reached 345.1 ps after the pin at SS, 4.9 ps under the limit, with a
mean of 316.7 ps and a minimum of 247.0 ps over 15,487 sinks, the latest
being the clock pin of ``tbl_data[18]``.

The macros' clock pins and their arcs come from typical-only SRAM views, so
every figure of this section, and every timing figure of section 9, is an
estimate. The margin of 7.3 ps is smaller than the spread that a corner
view of the macros could bring, and the top should check the insertion
delay again once such views exist.

The ``pclk`` tree has no limit. The top must assume that the registers of
this block are clocked up to 350 ps after the ``clk`` pin at SS, and should
bring ``clk`` to this block and to the crossbar and allocator blocks at the
same arrival. The budgets of section 5 hold as given only when the registers
at the far end of each port path are clocked at the mean arrival of this
block.

4 Resets
========

Both resets are active low and may be asserted asynchronously at the pin.
Each enters every domain that it resets through a two-stage synchronizer. The
scan library has no flop with an asynchronous reset, so assertion is
synchronous as well, and a reset takes effect only while the clocks of its
domains run. The resets are listed below, with the shortest low time that the
testbench applies.

=================  =================  =================  ==========================================
reset              clocks running     shortest low time  what is reset
=================  =================  =================  ==========================================
``rst_n`` alone    ``clk``            9 ``clk`` cycles   core registers, buffer and credits
``presetn`` alone  ``pclk``, ``clk``  2 ``pclk`` cycles  APB slave and core half of the handshake
both together      ``clk``, ``pclk``  24 ``clk`` cycles  both of the above, open-packet records and
                                                         a pending table write (cancelled)
=================  =================  =================  ==========================================

The open-packet records are cleared only when ``rst_n`` and ``presetn`` are
both seen low at the same ``clk`` rising edge. Each pin has its own two-stage
synchronizer of equal depth into ``clk``, so pins that are never low together
never clear them, unless one rises and the other falls within the sampling
window of one edge. The records are cleared when ``rst_n`` and ``presetn`` are
low together for at least two ``clk`` cycles, and a shorter overlap may or may
not clear them.

Requests stop two ``clk`` edges after ``rst_n`` falls, and the rest of the
core enters reset two edges later, so every granted flit still leaves. The
core leaves reset four edges after ``rst_n`` rises, with the route table
unchanged. While it is in reset, ``lnk_rdy_o``, ``lnk_crd_o``,
``sa_req_valid_o`` and ``xb_valid_o`` are 0, and an APB access completes at
once with ``apb_pslverr_o`` = 1. After ``rst_n``
alone the port sends one poisoned tail for each packet that the reset cut,
and software must program the credit partition and set ``CTRL.ENABLE`` again.
After ``presetn`` alone the first access waits with ``apb_pready_o`` low until
the core half is idle. The outcomes in full are given in the Mistle-IRP
interface datasheet, section 7. With ``scan_mode`` at 1 both resets bypass
their synchronizers and the request stop, so the pins act on the flops
directly. In functional operation ``scan_mode`` and ``scan_en`` are held at 0.

At power-up the top applies the order below, which is the one the testbench
verifies:

1. hold ``scan_mode`` and ``scan_en`` at 0 and start both clocks,
2. hold ``rst_n`` and ``presetn`` low together for at least 24 ``clk`` cycles,
3. release ``presetn``, then ``rst_n``,
4. program the switch number, error port, credit partition and route table,
   then set ``CTRL.ENABLE``, repeating any access that ends with the error
   reply because the core had not yet left reset.

5 Port budgets
==============

The SDC gives every port delay with ``at_mean_arrival``, which counts it from
the mean clock arrival at the registers of this block, not from the clock pin.
After the clock tree the SDC refers each delay to a reference pin at that
mean, and the SDC views carry the reference pins of the SS tree. The port
registers must lie within 50 ps of that mean. The maximum delays are listed
below, and every minimum is 0.

==================================  ========  =========  =========  ==========
ports                               clock     direction  func (ps)  shift (ps)
==================================  ========  =========  =========  ==========
``lnk_*`` inputs                    ``clk``   input      400        3000
``lnk_*`` outputs                   ``clk``   output     400        3000
``est_i``                           ``clk``   input      550        3000
``sa_gnt_i``                        ``clk``   input      500        3000
``sa_req_*``                        ``clk``   output     550        3000
``xb_*``                            ``clk``   output     550        3000
``apb_*`` inputs                    ``pclk``  input      2500       3000
``apb_*`` outputs                   ``pclk``  output     2500       3000
``scan_in[14:0]``                   ``clk``   input      300        3000
``scan_out[14:0]``                  ``clk``   output     300        3000
``scan_in[15]``                     ``pclk``  input      300        3000
``scan_out[15]``                    ``pclk``  output     300        3000
==================================  ========  =========  =========  ==========

The resets have an input delay of 0 against the mean arrival of their own
clock and a bound of one ``clk`` period (1000 ps in func, 10000 ps in shift)
with no hold check, so the top need not time their edges.

Every input, clocks included, is driven in the SDC by ``BUFx4_ASAP7_75t_L``
(pin Y), and every output is loaded with 10 fF. The top must drive each input
at least as strongly and load each output with no more, or time the ports with
its own drivers and loads against the Liberty models.

6 Supply and bumps
==================

The block has one supply domain, VDD at 0.7 V and VSS, and is timed at SS at
0.63 V. Each rail has 16 bumps on a 4 x 4 grid of 16 um pads at a 50 um
pitch, with the VSS grid offset by 25 um in x and in y. The pad centres are
given below in um from the south-west corner of the die.

====  ==============================  ==============================
rail  x                               y
====  ==============================  ==============================
VDD   7.54, 57.54, 107.54, 157.54     7.54, 57.54, 107.54, 157.54
VSS   32.54, 82.54, 132.54, 182.54    32.54, 82.54, 132.54, 182.54
====  ==============================  ==============================

The outer pads reach 0.46 um past the die edge, on the south and west for VDD
and on the north and east for VSS. The supply pins of the block are its M9
straps, and the top lands the bumps on them. The two upper strap layers are
listed below.

=====  ==========  ==========  ==================================================
layer  width (um)  pitch (um)  arrangement
=====  ==========  ==========  ==================================================
M8     2.0         3.125       VDD and VSS in turn, eight pairs to a bump pitch
M9     2.0         6.25        groups of four straps of one rail, one group
                               centred under each bump column of that rail
=====  ==========  ==========  ==================================================

The two inner straps of each M9 group lie under the pads of its column, so
every pad lands on straps of its own rail. The top must not route over the
block on any layer, because the abstract blocks every layer that holds a
shape.

The sustained workload draws 123.1 mW at TT in run 22's sign-off (release
1.1), which is 176 mA on each rail and about 11 mA a bump; the static drop
is 1.82% on VDD and 2.01% on VSS. The
block is flat, so the whole static-drop limit of 3% per rail (21 mV) belongs
to its own grid, measured from source points on the M9 straps under each pad.
Any drop above the pads belongs to the top and the package.

.. note:: The routed figures are given in README.md.

7 Views
=======

The hand-off views are built from the final database of a revision into
``$(IRP_BUILD)/views/``. They are listed below.

===========  =====================  ======================================================
view         file                   how it is written
===========  =====================  ======================================================
layout       ``irp.gds``            copy of the final GDS
abstract     ``irp.lef``            ``write_abstract_lef -bloat_occupied_layers``
netlist      ``irp.v``              ``write_verilog``, without supplies
netlist      ``irp_pg.v``           ``write_verilog -include_pwr_gnd``
parasitics   ``irp_ss.spef``        one extraction, copied to ``irp_ff.spef``
timing, SS   ``irp_ss.lib``         ``write_timing_model``, SS libraries and SPEF alone
timing, FF   ``irp_ff.lib``         ``write_timing_model``, FF libraries and SPEF alone
constraints  ``irp_func.sdc``       ``write_sdc`` on propagated clocks and SS parasitics
constraints  ``irp_shift.sdc``      ``write_sdc`` on propagated clocks and SS parasitics
===========  =====================  ======================================================

The memory macros are empty in the GDS because the kit has no layout for them.
The kit has one extraction rule set and no process corners, so both SPEF files
come from one extraction and are the same. Each timing model is written in a
session of its own corner from the functional SDC without
``set_driving_cell``, because ``write_timing_model`` would otherwise count the
clock port's driver into every arc and hide hold misses at the top. The models
cover the functional mode only. They rest on typical-only SRAM views with a
10% derate, so their figures are estimates. The views are built and checked
with the commands below, after ``make final`` for A0 and ``make a1-eco`` for
A1 have built the final databases.

::

    make views        IRP_BUILD=build/irp
    make views-check  IRP_BUILD=build/irp
    make views        IRP_BUILD=build/irp_a1
    make views-check  IRP_BUILD=build/irp_a1

``make views-check`` reads every view back and fails on a missing, empty or
unreadable file. The views are built, never committed.

8 Revision A1
=============

A1 makes the two changes of the Mistle-IRP interface datasheet, section 9, on
the routed database of A0. The differences are listed below.

=================================  =====================  =========================
item                               A0                     A1
=================================  =====================  =========================
Change A, tie at the final node    lower port wins        minimal winner wins
Change A, destination HOPS = 1     non-minimal            no non-minimal candidate
                                   candidates offered
Change B, ``STATUS[3]``            reserved, reads 0      PARITY, sticky, cleared
                                                          by writing 1
``ID``                             0x4952_50nn            as in A0
=================================  =====================  =========================

Change A acts only at a terminal-facing port with ``CTRL.ADAPTIVE`` set,
where non-minimal candidates are offered. Software cannot tell the revisions
apart by ``ID``. Both changes are wired from spare cells placed in A0, each
with at most 30 gates. No instance is added, moved, resized or given another
Vt, and sign-off holds the placement, base layers, pins and outline of A1 to
those of A0. The abstract, the pins and the bump map are therefore the same
in both revisions, while the netlists, parasitics, timing models and GDS come
from the build of each. ``make device-compare`` XORs the device layers, from
the well up to V0, of ``build/irp/6_final.gds`` and
``build/irp_a1/6_final.gds`` and must find no difference.

8.1 Spare cells left
--------------------

The spare cells that A1 leaves free are those for the next metal-only
change. ``make spares-check-a1`` takes the cells that the ECO stage used from
its own list (``build/irp_a1/eco_a1_cells.txt``), checks that every other
spare is still tied, placed and on its scan chain as in A0, and prints the
inventory by group and cell type. Its totals in run 22, the same as in run
20, are given below.

=========  ======  =====  ====
cell type  free    used   all
=========  ======  =====  ====
NAND2      319     1      320
NOR2       317     3      320
INV        318     2      320
AOI21      319     1      320
OAI21      319     1      320
XOR2       320     0      320
AO22       320     0      320
clk flop   191     1      192
pclk flop  128     0      128
all        2,551   9      2,560
=========  ======  =====  ====

Only two of the 64 groups are short. Group 43 keeps 4 NAND2, 3 NOR2, 4 INV,
4 AOI21, 4 OAI21 and 2 ``clk`` flops, and group 52 keeps 4 NOR2 and 4 INV;
every other group holds its full mix of 5 of each logic type, 3 ``clk``
flops and 2 ``pclk`` flops. Change A also took the tie cell of group 52.

9 Open items
============

Release 1.1 is commit ``3913477``, built and signed off in run 22: one
``make signoff`` from an empty build folder that built both revisions and
ran the sign-off command and every own check on each. A0 is signed off
(SIGNOFF PASS); A1 is not (SIGNOFF OPEN, with only ``equiv`` open on a limit of the command's solver). Release 1.0 (commit
``0121cde``, run 18) differs in the RTL's assertion reset flags, which
change the synthesized netlist, so none of its databases or views are
those of release 1.1. The current state is kept in README.md, under "What
is closed and what is open", and in signoff/pending. The items that bear on
integration stand there as follows, from run 22.

- Revision A1 is not signed off. Its sign-off command left 6 of 14,983 register next
  states and 9 of 1,731 macro inputs (address bits of table copies 1 and
  2) undecided against A1's synthesis in run 22.
  This is a limit of the command's solver (50,000 conflicts, with no
  setting to raise it), not a difference found; the project's own cone
  proof, ``make a1-equiv-cones``, proved the undecided next states equal
  (12 of 12 listed next states, run after the build on run 22's netlists;
  the 9 macro inputs rest on sign-off's ``rtl`` check against the RTL). Every other check of A1 passed.
- Timing margins are thin and rest on typical-only SRAM views, so they are
  estimates. A0 has setup +7.2 ps at SS (from ``u_rt.s2_target_q[0]`` into
  ``u_list.g_slot[90].meta[4]``) and hold +6.3 ps at FF (from
  ``spare_12_clk_flop_0`` into ``u_buf.wt_data_q[275]``, a scan link).
  A1 keeps the same worst paths: setup +7.2 ps at SS and hold +6.3 ps at
  FF. Release 1.0's A1 (run 18) had setup +1.6 ps at SS. The top should leave the block's port budgets as
  they are. The fix stage after the ECO swapped eight cells in place: two
  capture registers and two logic cells of setup paths, and two hold
  buffers and a register that drove slow edges, became their SLVT twins,
  and one inverter on a hold path at FF became an LVT ``INVx1``. Slew is within its limit of 320 ps at SS with no miss.
- Insertion delay. ``clk`` reaches its latest sink 342.7 ps after the pin
  at SS, 7.3 ps under the 350 ps limit (section 3).
- Clock-pin slew at TT is at most 39.36 ps on the registers' clock pins
  (``ir_dest[0]``) against 60 ps; the ECO stage split the leaf whose six
  spare flops read 73.4 ps before. The command counts registers' clock
  pins only; a separate reading of run 21's ECO database, whose bytes equal
  run 22's, found 94.2 ps at TT at one clock-gate input
  (``u_link_rx.u_icg_ir.u_cell_0_2/CLK``). The command's clock-pin item
  leaves clock-gate inputs out; that pin lies within the 320 ps slew
  limit that the command's ``electrical`` check holds on every pin, but a
  top that holds clock-gate inputs to the 60 ps of register clock pins
  would find it over.
- Routing. Run 22's A0 has no router marker, open or short; DRC and LVS
  pass. Static drop is 1.82% on VDD and 2.01% on VSS at 123.1 mW.
- The main branch (run 28, commits ``f1d4a7c`` for A0 and ``ec63101``
  for A1; the RTL with the design fixes) is not a release. Its A0 reads
  SIGNOFF OPEN with only the size of the synthesized netlist open (86,508
  cells by the check's count against at most 72,000): setup +6.2 ps at SS
  (``grant_slot[0]`` into ``u_list.g_pick[0].state[4]``), hold +2.6 ps at
  FF (a scan link inside ``u_list.g_pick[2]``), port skew 38.3 ps at SS,
  clock-pin slew 34.3 ps at TT, no router marker, static drop 1.71% on VDD
  and 1.92% on VSS at 125.1 mW, all on typical-only SRAM views.
  Its A1 reads SIGNOFF OPEN with the size and ``equiv`` open: setup +5.4
  ps at SS (``reg_addr[2]`` into ``cfg_credit[59]``), hold +2.6 ps at FF,
  no router marker; ``equiv`` left 8 register next states and 3 macro
  inputs undecided on its solver's limit (README, open items).
- Scan chains. The 15 ``clk`` chains hold 997 or 998 flops, within the
  specification's 1,000, so a pattern loads in about 1,000 shifts.
