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

![Placement of run 15: table macros in the north-west corner, the buffer row in the south band, density by colour](runs/irp_plan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Release state

Release 1.0 is not declared, and neither revision is signed off. The latest
run is run 15 ([runs/15_eco.rst](runs/15_eco.rst)): the release build
folder of run 14, whose stages up to detailed route were up to date by the
content of their inputs, with a new ECO stage (commit `78301cc`); `make
final`, then `make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` at
commit `84855f2`. The stages up to detailed route ran in run 14 from an
empty build folder on the scripts of commit `13b45bf`; run 15 is therefore
not one build from an empty folder. A0's sign-off ended in SIGNOFF FAIL: 24
checks passed, `slack` and `electrical` are on the pending list, and
`clocks` failed on three spare flops at 61.5 ps of clock slew at TT against
60 ps. A1's sign-off ended in SIGNOFF FAIL with A0's slack, electrical and clock-slew misses, and
`equiv` open (9 registers undecided). Every own check passed on both
levels; A1's views passed only after `make views-a1` was fixed and run
again (commit `35c1f40`). The RTL is that of commit `11798ac`. Timing rests on typical-only
SRAM views, so it is an estimate.

## Targets and results

Figures of run 15's A0 and A1, with run 14's A0 beside them. Run 15's
stages up to detailed route are run 14's (scripts of commit `13b45bf`);
its ECO, final, A1 and sign-off stages ran on commit `84855f2`.

| target | specification | A0, run 15 | A0, run 14 | A1, run 15 | source |
|---|---|---|---|---|---|
| flits and route decisions per 1000 cycles | at least 990 each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | `+test=workload`, sign-off `bench` |
| head to first request | at most 6 cycles | asserted in every run | asserted | asserted | bench |
| bench runs | all pass | 16 of 16 items | 12 of 12 runs | passed (A1 bench) | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2% and 99.0% | 99.2% and 99.0% | passed | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | passed | sign-off `mutants` |
| gate-level bench | all runs on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| netlist to synthesis | proved | 14,987 of 14,987 registers | passed | 9 of 14,983 registers undecided (SEC-DED cones); open | sign-off `equiv` |
| netlist to RTL | proved, random runs for the rest | 14,382 of 14,998 registers proved, 0 differences in 64 random runs | passed | 14,396 of 14,998 proved, 0 differences | sign-off `rtl` |
| each A1 change against its own patched RTL | proved | -- | -- | A and B passed on run 12's A0 database | `make a1-proof-a`, `a1-proof-b` |
| structure, crossings | as listed | passed | passed | passed | sign-off `structure`, `crossings` |
| setup, extracted, both modes | no violation | -13.2 ps at SS (55 endpoints, TNS -238.2 ps); +149.2 ps at TT | -311.0 ps at SS (239 endpoints) | -13.2 ps at SS (63 endpoints), A0's paths | sign-off `slack` |
| hold, extracted, both modes | no violation | -1.1 ps at FF (2 endpoints); +7.9 ps at SS | passed | -1.1 ps at FF (2 endpoints) | sign-off `slack` |
| stage-5 compare slack | at least +100 ps | +123.2 ps on the final database | +123.3 ps routed, before the ECO | A0's | `make final-report`, flow |
| port skew | at most 50 ps | 37.6 ps at SS | 44.8 ps | passed | sign-off `clocks` |
| clock-pin slew | at most 60 ps at TT | 61.5 ps on 3 spare flops | 105.8 ps on 12 pins | 61.5 ps on the same 3 | sign-off `clocks` |
| slew, capacitance, fanout | within limits | 16 slew misses at SS, worst 329.3 ps against 320 ps; no capacitance miss | 57 slew and 7 capacitance misses | A0's 16 | sign-off `electrical` |
| core clock insertion delay | at most 350 ps at SS | 347.5 ps (mean 315.7 ps) | 370.0 ps | 347.5 ps | `make insertion-check` |
| routing | clean | 0 violations, shorts and opens | 92 markers, 30 shorts | passed | sign-off `routing` |
| DRC | clean | passed (80 of 400 windows) | 10 markers in the ECO's strip | passed | sign-off `drc` |
| LVS | clean | passed | 6 shorts | passed | sign-off `lvs` |
| static IR drop | at most 3% per rail | VDD 1.88% (13.1 mV), VSS 1.43% at 123.5 mW | VDD 1.88%, VSS 1.43% | passed | sign-off `ir`, `power` |
| A1 gates per change | at most 30, spares only | -- | -- | A 3, B 7; nothing added, moved, resized or re-mastered | `make a1-count` |
| A1 frozen base | placement, base layers, pins, outline | -- | -- | 0 changes in each | sign-off `frozen` |
| device layers, A1 against A0 | no difference | -- | -- | 0 differences on 20 layers | `make device-compare` |
| SLVT share | at most 35% of cells | 2.17% of 100,703 cells | 2.10% | 2.17% of 100,703 cells | `make vt-check` |
| scan chains | 16, at most 1,000 on `clk`, 250 on `pclk` | 15 of 997 or 998, 1 of 215; shift simulation passes on all 16 | same | shift passes on A1's chains | `make scan-shift` |
| outline and starting utilization | core 185.76 um, die 190.08 um, 52% | 52.03% at synthesis, 60.30% final | 52.03% | A0's | sign-off `goals`, `make util-check` |
| instances | 86,991 at synthesis | 86,991 at synthesis, 106,306 final (fill aside) | 86,991, 106,603 | A0's | sign-off `size`, `make spares-check` |
| hand-off views | built and read back | all 10 read back | all read back | all 10 read back, after a rerun of `make views-a1` (see the record) | `make views views-check` |

## What is closed and what is open

Closed: the specification and interface datasheet with both revisions,
the integration notes, the two Murphi models (`make model`), the full-size
RTL, the testbench with its reference model, coverage and mutants in CI, the
A1 patches with bench cases that fail on A0 and pass on A1 (run in CI),
constraints for both modes, the flow from synthesis to GDS with the ECO
stage in the chain, the supply grid from the bump map, chains stitched by
clock leaf, port registers balanced in the tree, the hand-off views and the
device-layer comparison, the proof of each A1 change alone, and the own
checks, each seen to fail on a planted bad input. Closed in run 15, as
sign-off on run 15's A0 judged them:

- Routing, DRC and LVS. Run 14's ECO left 92 router markers, 10 DRC
  markers and 6 LVS shorts. Run 15's ECO repairs hold in place first, so
  that fewer new cells need a site, and its incremental global route ended
  with no overflow; detailed route ended with 0 markers, and sign-off's
  routing, drc (80 of 400 windows) and lvs checks pass.
- Insertion delay. The ECO makes the lowest LVT clock buffer or clock gate
  on a late sink's path its SLVT twin (same footprint and pins, so no wire
  moves) until no sink is later than 345 ps at SS: 70 cells, and `make
  insertion-check` passes at 347.5 ps (run 14: 370.0 ps).
- Clock slew on the route table's registers. The leaf net of
  `u_rt.s2_target_q` took a 137 um detour; the ECO gives sinks whose wire
  adds over 40 ps of slew a buffer of their own, and those 9 pins (105.8 ps
  at TT in run 14) are no longer over.

Open, each with its figure in signoff/pending:

- Setup. -13.2 ps at SS on 55 endpoints (run 14: -311.0 ps; -30.8 ps routed
  before either ECO), from the route table (table copy 1, the latest clock
  sink at 347.5 ps, and `u_rt.s2_target_q`) into the list metadata and
  `pick_meta`: the tree clocks the table side 35 to 100 ps after the list.
  The ECO's Vt swaps and sizing do not close it; the tree does not yet
  balance the table against the list.
- Hold. -1.1 ps at FF on 2 `est_i` inputs. The ECO repairs hold to +5 ps
  on estimated wires for its new cells; 128 of its new hold buffers were
  legalized more than 5 um (up to 19.6 um) from where repair put them, and
  extraction took the rest of the margin.
- Electrical. 16 pins over the 320 ps slew limit at SS, worst 329.3 ps,
  13 of them on one net of the placement stage (a BUFx2 driving 16 loads
  40 um away, 339.6 ps before the ECO). The ECO stage has no slew repair.
- Clock slew. Three spare flops on one leaf see 61.5 ps at TT against
  60 ps; their driver sets the slew, which the ECO's split does not take.
  Port skew passes at 37.6 ps.
- A1. Run 15's A1 carries A0's slack, electrical and clock-slew misses and
  fails no check of its own but `equiv`: 9 of 14,983 register next states
  (`ev_ecc_corr`, `ev_ecc_uncorr`, one `write_data` bit, five `xb_flit_o`
  bits, `xb_side_o[6]`) are undecided against A1's synthesis, none in logic
  that the ECO touched. A1's synthesis restructures the SEC-DED XOR trees,
  and the check's solver stops at 50,000 conflicts. ABC's `iprove`, run by
  hand on the part that the check left, ended with its final SAT call
  UNSATISFIABLE after 2.2 million conflicts (94 s); that is a probe, not a
  proof of record, and the item stays open. `rtl` passes on A1 (14,396 of
  14,998 registers proved, 0 differences in 64 random runs), and so do
  frozen, routing, drc and lvs.
- Release 1.0 is not declared: neither level is signed off.
- Run 15's sign-off ran from a checkout with no locked files beside it, so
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
  A0 database, not on run 14's or run 15's, and have no planted-fault run of
  their own; the check they run is sign-off's `rtl`.
- The ECO stage judges clock slew at SS only, where the wire's share is
  the same as at TT; a slew that the driver sets is judged at TT by
  sign-off alone (run 15: three spare flops at 61.5 ps).
- The ECO stage repairs hold on estimated wires for its new cells, with 5 ps
  of margin; run 15 lost it on 2 endpoints after extraction.
- Run 15 reran only the ECO stage and what follows on run 14's routed
  database; no single build from an empty folder has run the ECO stage of
  commit `78301cc`.

## Respin A1

A1 is made from A0's final database by `make a1-synth a1-eco`: the patches
of `eco/` applied to A0's RTL, synthesis of the patched sources (the
netlist that sign-off's `equiv` compares with), and `flow/eco_a1.tcl`,
which wires spare cells already placed in A0 to the nets each change needs,
routes only the touched nets and writes A1's final database, DEF and GDS
before extraction. In run 15, as in runs 13 and 14, Change A took 3 spare
cells (INV, NOR2 and a tie, group 52) and Change B 7 (AOI21, INV, NAND2,
two NOR2, OAI21 and the `clk` flop `spare_43_clk_flop_0`, already on a
chain), against 30 each; 28 nets were routed again with 0 router markers;
no instance was added, moved, resized or re-mastered (`make a1-count`),
sign-off's `frozen` check found 0 changes of placement, base layers, pins
and outline, and the 20 device layers of A1's GDS match A0's (`make
device-compare`). Each change alone, connected on run 12's A0 database,
passed sign-off's `rtl` check against A0's RTL with its own patch (`make
a1-proof-a`: 14,381 of 14,998 register next states and all 588 outputs
proved, the rest equal over 64 random runs of 20,000 cycles; `a1-proof-b`:
14,411 of 14,998). Run 13 ([runs/13_respin_a1.rst](runs/13_respin_a1.rst))
was the first A1, on run 12's database. A1's sign-off state in run 15 is
listed above.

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
| `make dft`, `cts`, `route-global`, `route`, `eco`, `final` | spare cells and scan stitching, clock tree with chains restitched by leaf, port-register balance and repair, global route with repair, detailed route, the ECO on the routed database (leaf split for clock slew, SLVT clock cells for insertion delay, setup repair, hold repair in place and by buffers), fill, netlists, DEF and GDS |
| `make signoff` | both levels: the flow to GDS, `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) and every own check on A0's final database, then the A1 ECO, `signoff run signoff/irp_a1.toml` and A1's own checks (`-j2` runs the two levels side by side) |
| `make a1-rtl`, `a1-function` | A0's sources with the patches of `eco/` in `build/a1`, and the function checks of `signoff/irp_a1.toml` on them |
| `make a1-synth`, `a1-eco`, `a1-count` | synthesis of the A1 sources, the spare-cell ECO on A0's final database into `build/irp_a1/`, and the count of gates each change uses |
| `make a1-proof-a`, `a1-proof-b` | one change alone connected on A0's final database before routing, and sign-off's `rtl` check of that netlist against A0's RTL with that patch alone (`signoff/irp_a1_change.toml`) |
| `make views`, `views-check` | hand-off views of the final database (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC per mode), each read back; `IRP_BUILD=build/irp_a1` for A1 |
| `make device-compare` | XOR of every layer below M1 between A0's and A1's GDS |
| `make final-report` | setup, hold and stage-5 compare slack of the final database at SS, from the ECO's SPEF (`reports/6_final_summary.txt`) |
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
