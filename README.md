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

![Placement of run 12: table macros in the north-west corner, the buffer row in the south band, density by colour](runs/irp_plan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Targets and results

The figures come from run 12 ([runs/12_release.rst](runs/12_release.rst)):
one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` from an empty
`build/irp`, which built A0 from the RTL of commit `11798ac` (unchanged
since RTL freeze) to GDS, ECO stage included, with the scripts and
configuration of commit `9dc1e3a`, then ran `signoff run signoff/irp.toml` in both modes and the
own checks. The sign-off command ended in SIGNOFF FAIL: 22 checks passed, four failed
only on rows of the pending list that no longer had a miss (gatesim,
routing, ir, record), and drc, slack and clocks are open with the misses
below. The design is not signed off. A1 was built afterwards from run 12's final database with the
targets of commit `ce46423`; its figures are given under "Respin A1" below.
Timing rests on typical-only SRAM views, so it is an estimate.

| target | specification | result | source |
|---|---|---|---|
| flits per 1000 cycles | at least 990 | 1000 | `+test=workload`, sign-off `bench` |
| route decisions per 1000 cycles | at least 990 | 1000 | `+test=workload`, sign-off `bench` |
| head to first request | at most 6 cycles | asserted in every run | bench |
| bench runs | all pass | 12 of 12 | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2% and 99.0% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off `mutants` |
| gate-level bench | all runs on both netlists | 24 of 24 | sign-off `gatesim` |
| equivalence, netlist to RTL | proved | passed | sign-off `equiv`, `rtl` |
| structure | no latch, loop, constant output or unread input unless listed | passed | sign-off `structure` |
| placed setup WNS at SS | no worse than -50 ps | -1.0 ps | flow |
| stage-5 compare slack | at least +100 ps | +138.7 ps placed, +132.0 ps routed | flow |
| setup and hold, extracted, both modes | no violation | setup -7.8 ps at SS (12 endpoints); hold -7.1 ps at FF (54 endpoints, `est_i` inputs) | sign-off `slack` |
| port skew at port registers | at most 50 ps | 31.9 ps at SS, 0 of 1,960 port registers over (run 10: 57.9 ps); clock slew 89.2 ps at TT on one spare `pclk` flop (limit 60) | sign-off `clocks` |
| slew, capacitance, fanout | within limits | passed | sign-off `electrical` |
| core clock insertion delay | at most 350 ps at SS | 345.9 ps with the routed SPEF | `make insertion-check` |
| global-route overflow | 0 | 0 | flow |
| routing, DRC and LVS | clean | routing passed (0 router markers); DRC 2 markers of M6.W.3 on the clock trunk; LVS passed | sign-off `routing`, `drc`, `lvs` |
| antenna | none | N/A, the kit has no antenna rules | sign-off `antenna` |
| static IR drop | at most 3% per rail | VDD 1.85%, VSS 1.43% at 123 mW (run 11: 15.0% and 5.5%) | sign-off `ir` |
| hold cells | as few as the chains allow | 3,310 (run 11: 10,396 after the tree alone) | flow |
| SLVT share | at most 35% of cells | 1.80% | `make vt-check` |
| spare cells | 2% in fixed-mix groups, 25 um reach | 2,560 in 64 groups, 2.41% of 106,067 instances, farthest row point 14.5 um | `make spares-check` |
| scan chains | 16 chains, at most 1,000 flops on `clk`, 250 on `pclk` | 15 of 997 or 998 flops, 1 of 215, 1,861 of 15,160 links across clock leaves; shift simulation passes on all 16 | `make scan-shift` |
| outline and starting utilization | core 185.76 um, die 190.08 um, 52% | 52.03% at synthesis, 60.2% final | sign-off `goals`, `make util-check` |
| instances | 86,991 at synthesis (specification 12.3) | 86,991 at synthesis, 106,067 final | sign-off `size`, `make spares-check` |
| four-state reset check | no control output unknown | none unknown | `make xcheck` |

## What is closed and what is open

Closed: the specification and interface datasheet with both revisions,
the integration notes, the two Murphi models (`make model`), the full-size
RTL, the testbench with its reference model, coverage and mutants in CI, the
A1 patches with bench cases that fail on A0 and pass on A1 (run in CI),
constraints for both modes, the flow from synthesis to GDS with the ECO
stage in the chain, the supply grid from the bump map, chains stitched by
clock leaf, port registers balanced in the tree, the hand-off views and the
device-layer comparison, and every own check, each seen to fail on a
planted bad input and all passing on run 12's final database. In run 12,
sign-off passed on static drop, LVS, the gate-level bench on both netlists,
equivalence, electrical rules, crossings and the rest listed in the run
record.

Open, each with its figure in signoff/pending:

- Timing. Run 12 misses setup by 7.8 ps at SS on 12 endpoints (list slot
  metadata, the list pick, two crossbar output registers) and hold by
  7.1 ps at FF on 54 input paths from `est_i`, whose registers the port
  balance clocks later. The ECO stage took setup from -12.4 ps and FF hold
  from -18.1 ps, but it may only resize and swap pins on the routed
  database, because buffering stops on the stored global route (RSZ-0074).
  It reported FF hold at +4.9 ps where sign-off reads -7.1 ps.
- DRC. Two markers of M6.W.3 lie on an M6 segment of the clock trunk: the
  trunk rule doubles the width, and M6, like M7, forbids a vertical width
  that is an even multiple of the minimum. The clock port net at the
  default rule cleared run 11's markers at the `clk` pin. A trunk rule with
  the default or an odd-multiple width has not been run.
- Clocks. Port skew passes at 31.9 ps, but one spare `pclk` flop
  (`spare_06_pclk_flop_0`) has a clock-pin slew of 89.2 ps at TT against
  60 ps. The cause is not traced.
- Pending rows. Run 12 read the pending list of run 11, so gatesim,
  routing, ir and record, which now pass, reported FAIL with "remove the
  row". Those rows are removed now.
- A1. Its sign-off ran with `--only` on the checks listed in
  [runs/13_respin_a1.rst](runs/13_respin_a1.rst); its slack misses are A0's. Routing and DRC fail
  over the whole die (Min_Area and corner spacing on M2 and M3, 7 wires
  missing from the GDS), most likely because the A1 ECO writes its final
  database after extraction, which drops the router's patches. Equiv, rtl
  and lvs had not finished.
- The RTL assertion at `rtl/irp_list.sv` line 579 fires at 1 ns when every
  register starts at 1 or at some random values, before reset is applied,
  so RTL runs with those initialisations stop there. Sign-off's RTL bench
  does not use them, and its gate-level runs have no RTL assertions.
- The four-state check's own top does not compare a body's route with its
  head's, so a wrong route shows only through the RTL assertions.
- The stage-5 compare slack moved between +58.9 and +163.2 ps over five
  syntheses of nearly the same RTL, because ABC maps the weight comparator as
  a ripple or a tree, so the +100 ps margin is not held by the RTL alone.
- The timing ECO's window-edge scan is written out twice, in
  `flow/eco.tcl` and in `flow/window_edges.tcl` (used by the A1 ECO),
  because run 12 ran the first as it stands.
- Release 1.0 is not declared: run 12 built A0 only, since `make signoff`
  gained the A1 level after it started.

## Respin A1

A1 (run 13, [runs/13_respin_a1.rst](runs/13_respin_a1.rst)) was made from
run 12's final database by `make a1-synth a1-eco` at commit `ce46423`.
Change A took 3 spare cells and Change B 7, one of them a spare `clk` flop
already on a chain, against 30 each; no instance was added, moved, resized
or re-mastered (`make a1-count`). The scan shift simulation passes on A1's
16 chains, and the device layers of A1's GDS match A0's on all 20 layers
below M1 (`make device-compare`). Sign-off ran with `--only` on lock,
design, bench, frozen, size, equiv, rtl, structure, placement, macros, grid,
routing, lvs, drc, slack, electrical, corners, parasitics and goals:
lock, design, bench (12 of 12), frozen, size, structure, placement,
macros, grid, electrical, corners and parasitics passed, and slack is open
with A0's misses. Routing and drc failed over the whole die (see the open
items above). Equiv, rtl and lvs had not finished when this was written. Coverage, mutants, gatesim, crossings, power, ir, clocks and the
record were not run on A1, and the A1 views were not built. The A0 views of
run 12 were built and all ten read back (`make views views-check`). A1's timing
equals A0's, since no net of either change lies on a failing path.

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
| `make signoff` | the flow to GDS, then `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) and every own check on the final database |
| `make a1-rtl`, `a1-function` | A0's sources with the patches of `eco/` in `build/a1`, and the function checks of `signoff/irp_a1.toml` on them |
| `make a1-synth`, `a1-eco`, `a1-count` | synthesis of the A1 sources, the spare-cell ECO on A0's final database into `build/irp_a1/`, and the count of gates each change uses |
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
