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

![Placement of run 16: table macros in the north-west corner, the buffer row in the south band, density by colour](runs/irp_plan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Release state

Release 1.0 is not declared, and neither revision is signed off. The latest
run is run 16 ([runs/16_release.rst](runs/16_release.rst)): `make -j2
signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout with an
empty build folder at commit `82f9db9`, which built A0 to GDS with the ECO
stage, ran the sign-off command and every own check of that commit on A0's
final database, built A1 from it with the spare-cell ECO, and ran the
command and A1's own checks on A1. The RTL is that of commit `11798ac`.

A0's sign-off ended in SIGNOFF FAIL: 23 checks passed; `slack` (setup
-1.5 ps at SS on 2 endpoints) and `electrical` (one pin at 327.1 ps against
320 ps) are open on the pending list; `routing` failed on one M6 spacing
marker that the ECO's detailed route left; and `clocks` failed only on its
pending row, written from run 15, under which nothing failed (clock-pin
slew 58.7 ps at TT against 60 ps, port skew 37.7 ps), so that row is
removed. A1's sign-off ended in SIGNOFF FAIL with A0's slack and electrical misses open, `equiv` open (the same 9 SEC-DED registers undecided, now a `tool:` row, with the own check `make a1-equiv-cones` standing in: 9 of 9 proved), `routing` failed on one M6 spacing marker of its own, and `clocks` failed only on its pending row. Every own check of both levels passed. Timing rests on typical-only SRAM views, so it is an
estimate.

## Targets and results

Figures of run 16's A0 and A1 (commit `82f9db9`, from an empty build
folder), with run 15's A0 beside them (run 14's stages up to detailed
route, run 15's ECO of commit `78301cc`).

| target | specification | A0, run 16 | A0, run 15 | A1, run 16 | source |
|---|---|---|---|---|---|
| flits and route decisions per 1000 cycles | at least 990 each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | `+test=workload`, sign-off `bench` |
| head to first request | at most 6 cycles | asserted in every run | asserted | asserted | bench |
| bench runs | all pass | 16 of 16 items | 16 of 16 items | 16 of 16 items | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2% and 99.0% | 99.2% and 99.0% | 99.2% and 99.0% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 100% | 30 of 30, 20 of 20 | 100% and 95% (19 of 20 control) | sign-off `mutants` |
| gate-level bench | all runs on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| netlist to synthesis | proved | 14,987 of 14,987 registers | 14,987 of 14,987 | 9 of 14,983 registers undecided (SEC-DED cones); those 9 proved by `make a1-equiv-cones` | sign-off `equiv`, own `a1-equiv-cones` |
| netlist to RTL | proved, random runs for the rest | 14,382 of 14,998 registers proved, 0 differences in 64 random runs | same | 14,396 of 14,998 proved, 0 differences in 64 random runs | sign-off `rtl` |
| each A1 change against its own patched RTL | proved | -- | -- | A and B passed on run 12's A0 database | `make a1-proof-a`, `a1-proof-b` |
| structure, crossings | as listed | passed | passed | passed | sign-off `structure`, `crossings` |
| setup, extracted, both modes | no violation | -1.5 ps at SS (2 endpoints, TNS -2.3 ps); +149.0 ps at TT | -13.2 ps at SS (55 endpoints) | -1.5 ps at SS (2 endpoints), A0's paths | sign-off `slack` |
| hold, extracted, both modes | no violation | +2.5 ps at FF, +8.5 ps at SS | -1.1 ps at FF (2 endpoints) | +2.9 ps at FF, +8.5 ps at SS | sign-off `slack` |
| stage-5 compare slack | at least +100 ps | +122.8 ps on the final database | +123.2 ps | A0's | `make final-report`, flow |
| port skew | at most 50 ps | 37.7 ps at SS | 37.6 ps | 37.7 ps at SS | sign-off `clocks` |
| clock-pin slew | at most 60 ps at TT | 58.7 ps | 61.5 ps on 3 spare flops | 58.7 ps | sign-off `clocks` |
| slew, capacitance, fanout | within limits | 1 slew miss at SS, 327.1 ps against 320 ps; no capacitance miss | 16 slew misses, worst 329.3 ps | A0's 1 | sign-off `electrical` |
| core clock insertion delay | at most 350 ps at SS | 349.2 ps (mean 315.9 ps) | 347.5 ps | 349.2 ps | `make insertion-check` |
| routing | clean | 1 M6 spacing marker | 0 markers | 1 M6 spacing marker (another) | sign-off `routing` |
| DRC | clean | passed (80 of 400 windows) | passed | passed | sign-off `drc` |
| LVS | clean | passed | passed | passed | sign-off `lvs` |
| static IR drop | at most 3% per rail | VDD 1.88% (13.1 mV), VSS 1.43% at 123.5 mW | VDD 1.88%, VSS 1.43% | VDD 1.88%, VSS 1.43% at 123.5 mW | sign-off `ir`, `power` |
| A1 gates per change | at most 30, spares only | -- | -- | A 3, B 7; nothing added, moved, resized or re-mastered | `make a1-count` |
| A1 frozen base | placement, base layers, pins, outline | -- | -- | 0 changes in each | sign-off `frozen` |
| device layers, A1 against A0 | no difference | -- | -- | 0 differences on 20 layers | `make device-compare` |
| SLVT share | at most 35% of cells | 2.17% of 100,783 cells | 2.17% of 100,703 | 2.17% of 100,783 cells | `make vt-check` |
| scan chains | 16, at most 1,000 on `clk`, 250 on `pclk` | 15 of 997 or 998, 1 of 215; shift simulation passes on all 16 | same | shift passes on A1's 16 chains | `make scan-shift` |
| outline and starting utilization | core 185.76 um, die 190.08 um, 52% | 52.03% at synthesis, 60.33% final | 52.03%, 60.30% | A0's | sign-off `goals`, `make util-check` |
| instances | 86,991 at synthesis | 86,991 at synthesis, 100,783 placed cells (fill aside) | 86,991 | A0's | sign-off `size`, `make spares-check` |
| hand-off views | built and read back | all 10 read back | all 10 read back | all 10 read back | `make views views-check` |

## What is closed and what is open

Closed: the specification and interface datasheet with both revisions,
the integration notes, the two Murphi models (`make model`), the full-size
RTL, the testbench with its reference model, coverage and mutants in CI, the
A1 patches with bench cases that fail on A0 and pass on A1 (run in CI),
constraints for both modes, the flow from synthesis to GDS with the ECO
stage in the chain, the supply grid from the bump map, chains stitched by
clock leaf, port registers balanced in the tree, the hand-off views and the
device-layer comparison, the proof of each A1 change alone, and the own
checks, each seen to fail on a planted bad input. As sign-off on run 16's
A0 judged them:

- Clock-pin slew and port skew. The ECO gives a leaf whose sinks are all
  over 64 ps at SS a larger driver (the spare flops' leaf driver became a
  BUFx12, 69.0 to 63.1 ps at SS); clock-pin slew is 58.7 ps at TT (run 15:
  61.5 ps), port skew 37.7 ps.
- Hold. The ECO repairs hold in place to +8 ps, adds hold buffers with a
  7 ps margin and repairs in place again on the legal placement: +2.5 ps at
  FF and +8.5 ps at SS after extraction (run 15: -1.1 ps at FF).
- DRC, LVS, IR drop, gate-level bench, `equiv` and `rtl` on A0, as in
  run 15.

Open, each with its figure in signoff/pending:

- Setup. -1.5 ps at SS on 2 endpoints (TNS -2.3 ps; run 15: -13.2 ps on
  55), from table copy 1 (clocked at 349.2 ps) to `pick_meta[250]` and
  `pick_meta[337]` (clocked at about 250 ps): the tree clocks the table
  about 99 ps after these registers, and the data path is SLVT throughout.
  The ECO's sizing and its one useful-skew buffer reached +3.7 ps on
  estimated wires; routing and extraction took 5.2 ps.
- Electrical. One pin over the 320 ps slew limit at SS: the output of hold
  buffer `hold23367` at 327.1 ps (run 15: 16 pins, worst 329.3 ps). The
  ECO's slew step resized 11 drivers and leaves hold buffers alone.
- Routing. One M6 metal-spacing marker between VDD and `net19032` at
  (67.66, 166.65) um, left by the ECO's detailed route after its sixth
  iteration; run 15's ECO route ended clean.
- A1. Run 16's A1 carries A0's slack and electrical misses, and its own
  routing marker: one M6 spacing marker between VSS and `_038037_` at
  (67.43, 168.61) um after its ECO routed the 28 touched nets (A0's marker
  is not among A1's). `equiv` leaves the same 9 of 14,983 register next
  states undecided against A1's synthesis (`ev_ecc_corr`, `ev_ecc_uncorr`,
  one `write_data` bit, five `xb_flit_o` bits, `xb_side_o[6]`), none in
  logic that the ECO touched: A1's synthesis restructures the SEC-DED XOR
  trees, the check's solver stops at 50,000 conflicts, and no setting of
  the command raises that limit. The row is now a `tool:` row, and the own
  check `make a1-equiv-cones` stands in: it proved all 9 next states of
  run 16's A1 final netlist equal to A1's synthesis (the longest in 96.9 s)
  and fails on its planted case (one syndrome XNOR made XOR: 3 of 9
  differ). It is not sign-off: `equiv` is not passed, and A1 is not signed
  off. `rtl` passes on A1 (14,396 of 14,998 registers proved, 0 differences
  in 64 random runs), and so do frozen, drc and lvs.
- Release 1.0 is not declared: neither level is signed off.
- Run 16's sign-off ran from a checkout with no locked files beside it, so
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
- `scripts/check_spares.tcl` counts the 17 inputs of the spares that A1
  uses as untied, so it is not among A1's own checks, and A1 leaves the four
  A0 registers `u_sel.b_port_lower_q[2,3,6,7]` unread.
- The per-change proofs (`make a1-proof-a`, `a1-proof-b`) ran on run 12's
  A0 database, not on a later one, and have no planted-fault run of their
  own; the check they run is sign-off's `rtl`.
- The ECO stage judges clock slew at SS only; sinks over 64 ps at SS are
  taken as near the 60 ps limit at TT (run 16: 63.1 ps at SS gave 58.7 ps
  at TT).
- The ECO stage judges setup and hold of its new and moved cells on
  estimated wires: in run 16 setup fell from +3.7 ps to -1.5 ps and FF
  hold from +7.0 to +3.2 ps after routing and extraction. Its useful skew
  took the worst endpoint on estimated wires (`pick_meta[165]`), and its
  neighbours became the worst after routing.
- The ECO's slew step leaves hold buffers alone, so a hold buffer with a
  long output wire keeps its slew (run 16: `hold23367`, 327.1 ps).
- `make a1-equiv-cones` proves only the registers listed in
  `signoff/equiv_cones.txt`, the ones that sign-off's `equiv` left
  undecided; the list is written from the check's `points.txt` by hand,
  and the rest rests on sign-off's `equiv`. It matches flops of the two
  netlists by name.
- In run 16 `make a1-equiv-cones` and its planted case ran by hand on the
  release build after A1's ECO (A1's own checks of commit `82f9db9` do not
  include it); from the next commit on, `make signoff` runs it.

## Respin A1

A1 is made from A0's final database by `make a1-synth a1-eco`: the patches
of `eco/` applied to A0's RTL, synthesis of the patched sources (the
netlist that sign-off's `equiv` compares with), and `flow/eco_a1.tcl`,
which wires spare cells already placed in A0 to the nets each change needs,
routes only the touched nets and writes A1's final database, DEF and GDS
before extraction. In run 16, as in runs 13 to 15, Change A took 3 spare
cells (INV, NOR2 and a tie, group 52) and Change B 7 (AOI21, INV, NAND2,
two NOR2, OAI21 and the `clk` flop `spare_43_clk_flop_0`, already on a
chain), against 30 each; 28 nets were routed again, which left one router
marker in run 16 (0 in run 15);
no instance was added, moved, resized or re-mastered (`make a1-count`),
sign-off's `frozen` check found 0 changes of placement, base layers, pins
and outline, and the 20 device layers of A1's GDS match A0's (`make
device-compare`). Each change alone, connected on run 12's A0 database,
passed sign-off's `rtl` check against A0's RTL with its own patch (`make
a1-proof-a`: 14,381 of 14,998 register next states and all 588 outputs
proved, the rest equal over 64 random runs of 20,000 cycles; `a1-proof-b`:
14,411 of 14,998). Run 13 ([runs/13_respin_a1.rst](runs/13_respin_a1.rst))
was the first A1, on run 12's database. A1's sign-off state in run 16 is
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
| `make dft`, `cts`, `route-global`, `route`, `eco`, `final` | spare cells and scan stitching, clock tree with chains restitched by leaf, port-register balance and repair, global route with repair, detailed route, the ECO on the routed database (leaf split or a larger leaf driver for clock slew, SLVT clock cells for insertion delay, slew sizing, setup repair and sizing by stage delay, hold repair in place and by buffers, a second round of sizing, useful skew and hold repair on the legal placement), fill, netlists, DEF and GDS |
| `make signoff` | both levels: the flow to GDS, `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) and every own check on A0's final database, then the A1 ECO, `signoff run signoff/irp_a1.toml` and A1's own checks (`-j2` runs the two levels side by side) |
| `make a1-rtl`, `a1-function` | A0's sources with the patches of `eco/` in `build/a1`, and the function checks of `signoff/irp_a1.toml` on them |
| `make a1-synth`, `a1-eco`, `a1-count` | synthesis of the A1 sources, the spare-cell ECO on A0's final database into `build/irp_a1/`, and the count of gates each change uses |
| `make a1-proof-a`, `a1-proof-b` | one change alone connected on A0's final database before routing, and sign-off's `rtl` check of that netlist against A0's RTL with that patch alone (`signoff/irp_a1_change.toml`) |
| `make views`, `views-check` | hand-off views of the final database (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC per mode), each read back; `IRP_BUILD=build/irp_a1` for A1 |
| `make device-compare` | XOR of every layer below M1 between A0's and A1's GDS |
| `make a1-equiv-cones` | next-state proof of the A1 registers listed in `signoff/equiv_cones.txt` (those that sign-off's `equiv` leaves undecided), A1's final netlist against A1's synthesis, with ABC's `iprove`; `a1-equiv-cones-bad` plants one syndrome XNOR made XOR |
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
