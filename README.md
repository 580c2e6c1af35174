# Mistle-IRP

Mistle-IRP is the adaptive-routing input port of a 64-port switch for a
diameter-two network of up to 512 switches, implemented as one flat block on
ASAP7 at 1.0 GHz. Each cycle it takes one 512-bit flit from the link into a
shared buffer of 128 SEC-DED protected slots (nine 128x64 register-file
macros), looks up each head in a route table kept in `1 + N_INT` copies
(256x128 RAM macros), chooses between two minimal and `N_INT` random
non-minimal paths from hop-weighted output queue estimates, assigns the output
VC by hop index and class, requests the switch allocator and sends each
granted flit to the crossbar. APB on its own clock reaches the controls, the
table and the counters. The base revision is A0 (level `irp`, `N_INT` = 2,
twelve macros). The metal-only respin A1 (level `irp_a1`) changes the tie
rule of the path choice and adds a sticky table-parity flag, using spare
cells only.

![Placement of run 14: table macros in the north-west corner, the buffer row in the south band, density by colour](runs/irp_plan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Release state

Release 1.0 is not declared, and neither revision is signed off. Run 14
([runs/14_release.rst](runs/14_release.rst)) is the release build: `make -j2
signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout with an
empty build folder, started at commit `9f49f57`. Its ECO stage stopped on a
congested incremental global route (GRT-0116); the fix (commit `13b45bf`)
touched only that stage, and the same command, started again there, went on
from the ECO stage with every earlier stage up to date by the content of its
inputs. All A0 figures below come from that build, on the scripts of commit
`13b45bf` and the RTL of commit `11798ac`. The build's ECO stage broke
routing that was clean before it and made setup far worse (section "What is
closed and what is open"), so run 14's A0 is worse than run 12's on setup,
electrical rules, routing, LVS, insertion delay and clock slew, and better
on hold and on the trunk's DRC rule. Timing rests
on typical-only SRAM views, so it is an estimate.

## Targets and results

Figures of run 14's A0 (scripts of commit `13b45bf`) with run 12's beside
them, and of A1 as far as run 14 judged it. Run 12's A0 was built from the
same RTL and placement with the scripts of commit `9dc1e3a`.

| target | specification | A0, run 14 | A0, run 12 | A1, run 14 | source |
|---|---|---|---|---|---|
| flits and route decisions per 1000 cycles | at least 990 each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | `+test=workload`, sign-off `bench` |
| head to first request | at most 6 cycles | asserted in every run | asserted | asserted | bench |
| bench runs | all pass | 12 of 12 | 12 of 12 | 12 of 12 (A1 bench) | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2% and 99.0% | 99.2% and 99.0% | passed | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | not judged before work stopped | sign-off `mutants` |
| gate-level bench | all runs on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| netlist to synthesis and to RTL | proved | both passed | both passed | `rtl` not judged before work stopped; `equiv` not judged before work stopped | sign-off `equiv`, `rtl` |
| each A1 change against its own patched RTL | proved | -- | -- | A and B passed on run 12's A0 database | `make a1-proof-a`, `a1-proof-b` |
| structure, crossings | as listed | passed | passed | passed | sign-off `structure`, `crossings` |
| setup, extracted, both modes | no violation | -311.0 ps at SS (239 endpoints), -92.0 ps at TT; -30.8 ps routed before the ECO | -7.8 ps (12 endpoints) | -310.6 ps at SS (272 endpoints), A0's paths | sign-off `slack`, flow |
| hold, extracted, both modes | no violation | passed at every corner (worst +1.0 ps at FF in the flow) | -7.1 ps at FF (54 endpoints) | passed at every corner | sign-off `slack` |
| stage-5 compare slack | at least +100 ps | +84.0 ps at global route, +123.3 ps routed | +132.0 ps routed | A0's | flow |
| port skew, clock-pin slew | 50 ps, 60 ps at TT | port skew 44.8 ps at SS (passes); slew 105.8 ps at TT on 12 pins of `u_rt.s2_target_q` (the spare flop is no longer over) | 31.9 ps; 89.2 ps on one spare flop | not judged before work stopped | sign-off `clocks` |
| slew, capacitance, fanout | within limits | 57 slew and 7 capacitance misses at SS, all on ECO hold buffers | passed | A0's 57 slew and 7 capacitance misses | sign-off `electrical` |
| core clock insertion delay | at most 350 ps at SS | 370.0 ps at `ir_flit[359]` (fails; mean 316.7 ps) | 345.9 ps | A0's tree | `make insertion-check` |
| routing | clean | 92 router markers and 30 shorts from the ECO, in x 52 to 68, y 136 to 185 um; 0 before the ECO | 0 markers | not judged before work stopped | sign-off `routing` |
| DRC | clean | no M6.W.3 on the trunk; 4 M6.AUX.3 and 6 M6.S.1 in the ECO's strip | 2 M6.W.3 on the trunk | not judged before work stopped | sign-off `drc` (80 of 400 windows) |
| LVS | clean | 6 shorts, the ECO's | passed | 8 shorts, in A0's ECO strip | sign-off `lvs` |
| static IR drop | at most 3% per rail | VDD 1.88% (13.1 mV), VSS 1.43% at 123.5 mW | VDD 1.85%, VSS 1.43% | passed | sign-off `ir` |
| A1 gates per change | at most 30, spares only | -- | -- | A 3, B 7; nothing added, moved, resized or re-mastered | `make a1-count` |
| A1 frozen base | placement, base layers, pins, outline | -- | -- | passed | sign-off `frozen` |
| device layers, A1 against A0 | no difference | -- | -- | 0 differences on 20 layers | `make device-compare` |
| SLVT share | at most 35% of cells | 2.10% of 101,000 cells | 1.80% | -- | `make vt-check` |
| scan chains | 16, at most 1,000 on `clk`, 250 on `pclk` | 15 of 997 or 998, 1 of 215 (same stitch as run 12); shift simulation passes on all 16 | same | A0's chains | `make scan-shift` |
| outline and starting utilization | core 185.76 um, die 190.08 um, 52% | 52.03% at synthesis | 52.03% | A0's | sign-off `goals`, `make util-check` |
| instances | 86,991 at synthesis | 86,991 at synthesis, 106,603 final | 86,991, 106,067 | A0's | sign-off `size`, final summary |

## What is closed and what is open

Closed: the specification and interface datasheet with both revisions,
the integration notes, the two Murphi models (`make model`), the full-size
RTL, the testbench with its reference model, coverage and mutants in CI, the
A1 patches with bench cases that fail on A0 and pass on A1 (run in CI),
constraints for both modes, the flow from synthesis to GDS with the ECO
stage in the chain, the supply grid from the bump map, chains stitched by
clock leaf, port registers balanced in the tree, the hand-off views and the
device-layer comparison, the proof of each A1 change alone, and the own
checks, each seen to fail on a planted bad input. Changed in run 14 at their
causes, as sign-off on run 14's A0 judged them:

- Hold. Every stage now reads the SDC after its parasitics; the port
  budgets had kept the reference register's arrival of a tree without
  wires, so the flow read FF hold on the `est_i` inputs 12 ps better than
  sign-off (run 12: -7.1 ps at FF in sign-off). Run 14 passes hold in both
  modes at every corner.
- Clock trunk DRC (DRC rule closed, insertion delay opened). The trunk takes 0.160 um on M6 and M7, a width the
  technology LEF lists and the deck allows; run 14 shows no M6.W.3 marker. The insertion delay rose from 345.9 to 370.0 ps (limit 350), and the mean clock arrival at SS from 280.7 to 294.4 ps, at every register alike, which points to the wider trunk's capacitance; no run has separated it from the ECO's effect. The trunk therefore stays open.
- Clock slew (open again). A register on a long upper clock net gets its own buffer
  (run 12: 89.2 ps at TT on `spare_06_pclk_flop_0`); the spare flop is no longer over in run 14, but 12 clock pins of `u_rt.s2_target_q` now are, at up to 105.8 ps at TT. The ECO's markers include spacing faults on the leaf net `clknet_leaf_100_clk_tap_1_3_out`; whether these pins hang on a net that the ECO rerouted is not traced, so the slew item stays open.
- A1 routing. The A1 stage writes its final database, DEF and GDS before
  extraction (run 13: 38,000 routing markers); run 14's A1 stage wrote a DEF of 121 MB where run 13's had 64 MB, but A1's routing check had not ended when work stopped, and A1 inherits A0's 92 ECO markers.

Open, each with its figure in signoff/pending:

- ECO stage (A0 setup, electrical, routing, LVS). The ECO's repair took
  setup from -30.8 to -7.9 ps before legalization, with 48 Vt swaps and 72
  hold buffers. With every unchanged cell locked, legalization then put new
  delay cells up to 21.9 um from their pins: two HB4xp67 in front of
  `u_est.est_q[655]` drive 32 fF at a slew of 628 ps, and sign-off reads
  setup -311.0 ps at SS on 239 endpoints, 57 slew and 7 capacitance misses
  on hold buffers, and 92 router markers (82 on M6, in a strip of the
  north-west quarter) whose 6 shorts also fail LVS. Before the lock, a
  trial on run 12 moved 1,273 neighbours and its incremental global route
  ran for over an hour. The next ECO needs a small legalization distance
  and a repair of slew and capacitance after it; neither has been run.
- Setup before the ECO. Global route repair stopped at -29.0 ps on 735
  endpoints (run 12: -4.5 ps), and the routed database read -30.8 ps. The
  worst paths run from the route table (`u_rt.s2_target_q`, table copy 1)
  into the list metadata, with 35 to 100 ps of tree skew against them: the
  table side is clocked late. The tree does not yet balance it.
- A1 equivalence. A trial on run 11's database left 11 registers
  (`ev_ecc_corr`, `ev_ecc_uncorr`, eight `xb_flit_o` bits, `xb_side_o[6]`)
  and one macro input undecided between A1's netlist and A1's synthesis,
  none in logic that the ECO touched: the A1 synthesis restructures the
  SEC-DED XOR trees, which the check's solver budget does not decide. A run
  of ABC with 20 times that budget on the undecided part had not ended
  after 15 minutes. The `rtl` check, which compares the netlist with the
  patched RTL, passed in that trial.
- A1 in run 14. The A1 ECO took 3 spare cells for Change A and 7 for
  Change B again, `make a1-count` passed, and the device layers match A0's
  (0 differences on 20 layers). Its sign-off had passed size, placement,
  structure, grid, bench, design, crossings, macros, coverage, frozen,
  parasitics, corners, power, ir and gatesim (24 of 24), and failed slack,
  electrical and lvs with A0's misses, when work stopped; equiv, rtl,
  mutants, routing, drc, clocks and the timing-constraint checks had not
  ended, and A1's own checks had not run.
- Insertion delay. `make insertion-check` fails on run 14: 370.0 ps at
  `ir_flit[359]` against 350 ps (run 12: 345.9 ps), with the wider trunk.
  Port skew still passes, at 44.8 ps against 50 ps at SS (run 12: 31.9 ps).
  Of the other own checks on run 14's A0, spares, scan shift, Vt share,
  starting utilization and the four-state reset check passed; the views
  (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF per corner, SDC per mode) were built and all read back (`make views views-check`).
- Release 1.0 is not declared: run 14 did not sign off A0, and its A1
  level was still in sign-off when work stopped.
- Run 14's sign-off ran from a checkout with no locked files beside it, so
  its `lock` check was N/A there; CI and `make check` run it.

Weaknesses found and not fixed:

- The RTL assertion at `rtl/irp_list.sv` line 579 fires at 1 ns when every
  register starts at 1 or at some random values, before reset is applied,
  so RTL runs with those initialisations stop there. Sign-off's RTL bench
  does not use them, and its gate-level runs have no RTL assertions.
- The four-state check's own top does not compare a body's route with its
  head's, so a wrong route shows only through the RTL assertions.
- The stage-5 compare slack moved between +58.9 and +163.2 ps over five
  syntheses of nearly the same RTL, because ABC maps the weight comparator
  as a ripple or a tree, so the +100 ps margin is not held by the RTL alone.
- The timing ECO's window-edge scan is written out twice, in
  `flow/eco.tcl` and in `flow/window_edges.tcl` (used by the A1 ECO).
- `scripts/check_spares.tcl` counts the 17 inputs of the spares that A1
  uses as untied, so it is not among A1's own checks, and A1 leaves the four
  A0 registers `u_sel.b_port_lower_q[2,3,6,7]` unread.
- The per-change proofs (`make a1-proof-a`, `a1-proof-b`) ran on run 12's
  A0 database, not on run 14's, and have no planted-fault run of their own;
  the check they run is sign-off's `rtl`.

## Respin A1

A1 is made from A0's final database by `make a1-synth a1-eco`: the patches
of `eco/` applied to A0's RTL, synthesis of the patched sources (the
netlist that sign-off's `equiv` compares with), and `flow/eco_a1.tcl`,
which wires spare cells already placed in A0 to the nets each change needs,
routes only the touched nets and writes A1's final database, DEF and GDS
before extraction. In run 14 Change A took 3 spare cells (INV, NOR2 and a
tie, group 52) and Change B 7 (AOI21, INV, NAND2, two NOR2, OAI21 and the
`clk` flop `spare_43_clk_flop_0`, already on a chain), against 30 each; no
instance was added, moved, resized or re-mastered (`make a1-count`), and the
20 device layers of A1's GDS match A0's (`make device-compare`). Each change
alone, connected on run 12's A0 database, passed sign-off's `rtl` check
against A0's RTL with its own patch (`make a1-proof-a`: 14,381 of 14,998
register next states and all 588 outputs proved, the rest equal over 64
random runs of 20,000 cycles; `a1-proof-b`: 14,411 of 14,998). Run 13
([runs/13_respin_a1.rst](runs/13_respin_a1.rst)) was the first A1, on run
12's database. A1's sign-off state in run 14 is listed above.

## Building and testing

The test command, which `.ci/run` calls, is:

    make check

It runs `signoff run signoff/irp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (synthesis, floorplan, scan flop swap, placement,
each stage restarted only when the content of its inputs changes), the early
sign-off checks on the placed database, the floorplan check with its
planted-fault case, and lock, design and bench of `signoff/irp_a1.toml` on the
A1 sources. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis, floorplan with the scan flop swap and the supply grid, placement into `build/irp/` |
| `make dft`, `cts`, `route-global`, `route`, `eco`, `final` | spare cells and scan stitching, clock tree with chains restitched by leaf, port-register balance and repair, global route with repair, detailed route, timing ECO on the routed database, fill, netlists, DEF and GDS |
| `make signoff` | both levels: the flow to GDS, `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) and every own check on A0's final database, then the A1 ECO, `signoff run signoff/irp_a1.toml` and A1's own checks (`-j2` runs the two levels side by side) |
| `make a1-rtl`, `a1-function` | A0's sources with the patches of `eco/` in `build/a1`, and the function checks of `signoff/irp_a1.toml` on them |
| `make a1-synth`, `a1-eco`, `a1-count` | synthesis of the A1 sources, the spare-cell ECO on A0's final database into `build/irp_a1/`, and the count of gates each change uses |
| `make a1-proof-a`, `a1-proof-b` | one change alone connected on A0's final database before routing, and sign-off's `rtl` check of that netlist against A0's RTL with that patch alone (`signoff/irp_a1_change.toml`) |
| `make views`, `views-check` | hand-off views of the final database (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC per mode), each read back; `IRP_BUILD=build/irp_a1` for A1 |
| `make device-compare` | XOR of every layer below M1 between A0's and A1's GDS |
| `make groute`, `picture`, `picture-final` | global route of the placed database, layout and congestion pictures |
| `make spares-check`, `insertion-check`, `scan-shift`, `vt-check`, `util-check`, `xcheck`, `drop-check` | own checks: spare cells, core clock insertion delay, scan shift simulation through every chain, SLVT share, starting utilization, four-state reset simulation in Icarus, static drop on the placed database |
| `make <check>-bad`, `gds-check`, `route-check`, `model-bad` | the same checks on planted bad inputs from `tests/cases/`, each of which must fail |
| `make model` | both Murphi models (needs the Debian package `rumur`) |
| `make function` | the function checks of sign-off alone |

The design is flat, one level with no hardened partition, so sign-off's own
timing is the flat timing and no separate flat-timing script is needed.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module (at `$PYTHON_EXE`) for the GDS and the
device-layer comparison, ImageMagick for the small pictures, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and `rumur` for
the models. `build/` holds every generated file and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `irp` |
| `tb/` | testbench, reference model, allocator and link models; `tb/model/` macro simulation models |
| `model/` | Murphi models and their make fragment |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk` and `views.mk` |
| `eco/` | the A1 patches, the A1 design file and the A1 make fragments |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels, the locked limits and the pending list |
| `doc/` | specification, interface datasheet, integration notes, review table, models |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |
| `tests/cases/` | inputs the project writes for its own checks |
