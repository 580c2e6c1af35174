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

![Placement of run 18: table macros in the north-west corner, the buffer row in the south band, density by colour](runs/irp_plan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Release state

Release 1.0 is commit `0121cde`. Run 18 ([runs/18_release.rst](runs/18_release.rst))
is one `make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean
checkout of that commit with an empty build folder (5 h 59 min on eight
threads). It built A0 from synthesis to GDS with the ECO and fix stages, ran
the sign-off command and every own check on A0's final database, built A1
from A0's final database with the spare-cell ECO, and ran the command and
every own check of A1 on A1's final database. Later commits change only
records, documents, the wording of the pending row and make targets that
the release build does not run.
The RTL is that of commit `11798ac`. Timing rests on typical-only SRAM
views, so it is an estimate.

- A0 (level `irp`) is signed off: SIGNOFF PASS, 27 checks passed, and
  every own check passes.
- A1 (level `irp_a1`) is not signed off: SIGNOFF OPEN, 27 checks passed,
  and `equiv` open on its `tool:` row in `signoff/pending` (9 of 14,983
  register next states undecided, all in SEC-DED cones that the ECO does
  not touch). Every own check of A1 passes, among them `make
  a1-equiv-cones`, which proves those 9. SIGNOFF OPEN is not sign-off.

The views, the integration notes and this release go out from run 18's
databases of both revisions; `make views` and `make views-a1` rebuild the
views.

## Targets and results

Figures of run 18 (release 1.0, commit `0121cde`), from
`build/signoff/irp/report.json`, `build/signoff/irp_a1/report.json` and the
own checks' logs. Run 17's figures (run 16's build folder continued) are the
same.

| target | specification | A0, run 18 | A1, run 18 | source |
|---|---|---|---|---|
| flits and route decisions per 1000 cycles | at least 990 each | 1000 and 1000 | 1000 and 1000 | `+test=workload`, sign-off `bench` |
| head to first request | at most 6 cycles | asserted in every run | asserted | bench |
| bench runs | all pass | 16 of 16 items | 16 of 16 items | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2% and 99.0% | 99.2% and 99.0% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 100% | 100% and 95% (19 of 20 control) | sign-off `mutants` |
| gate-level bench | all runs on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| netlist to synthesis | proved | 14,987 of 14,987 registers | 9 of 14,983 registers undecided (SEC-DED cones); those 9 proved by `make a1-equiv-cones` | sign-off `equiv`, own `a1-equiv-cones` |
| netlist to RTL | proved, random runs for the rest | 14,382 of 14,998 registers proved, 0 differences in 64 random runs | 14,396 of 14,998 proved, 0 differences in 64 random runs | sign-off `rtl` |
| each A1 change against its own patched RTL | proved | -- | A: 14,395 and B: 14,382 of 14,998 proved, 0 differences in 64 random runs, on run 17's A0 database (the same bytes as run 18's) | `make a1-proof-a`, `a1-proof-b` (by hand at four threads) |
| structure, crossings | as listed | passed | passed | sign-off `structure`, `crossings` |
| setup, extracted, both modes | no violation | +3.1 ps at SS (`pick_meta[122]`); +147.3 ps at TT | +1.6 ps at SS (`reg_addr[3]` to `cfg_credit[53]`); +147.3 ps at TT | sign-off `slack` |
| hold, extracted, both modes | no violation | +2.9 ps at FF (`est_i[259]`), +8.5 ps at SS | +2.9 ps at FF, +8.5 ps at SS | sign-off `slack` |
| stage-5 compare slack | at least +100 ps | +122.8 ps on the final database | A0's | `make final-report`, flow |
| port skew | at most 50 ps | 37.7 ps at SS | 37.7 ps at SS | sign-off `clocks` |
| clock-pin slew | at most 60 ps at TT | 58.7 ps | 58.7 ps | sign-off `clocks` |
| slew, capacitance, fanout | within limits | no miss; worst slew 298.8 ps at SS (`hold23445/Y`) | no miss; worst slew 298.8 ps at SS | sign-off `electrical` |
| core clock insertion delay | at most 350 ps at SS | 349.2 ps (mean 315.9 ps) | 349.2 ps | `make insertion-check` |
| routing | clean | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | sign-off `routing` |
| DRC | clean | passed | passed | sign-off `drc` |
| LVS | clean | passed | passed | sign-off `lvs` |
| static IR drop | at most 3% per rail | VDD 1.88% (13.1 mV), VSS 1.43% at 123.5 mW | VDD 1.88%, VSS 1.43% at 123.5 mW | sign-off `ir`, `power` |
| A1 gates per change | at most 30, spares only | -- | A 3, B 7; nothing added, removed, moved or re-mastered | `make a1-count` |
| A1 frozen base | placement, base layers, pins, outline | -- | 4 of 4 items passed | sign-off `frozen` |
| device layers, A1 against A0 | no difference | -- | 0 differences on 20 layers | `make device-compare` |
| SLVT share | at most 35% of cells | 2.18% of 100,783 cells | 2.18% of 100,783 cells | `make vt-check` |
| scan chains | 16, at most 1,000 on `clk`, 250 on `pclk` | 15 of 997 or 998, 1 of 215; shift simulation passes on all 16 | shift passes on A1's 16 chains | `make scan-shift` |
| outline and starting utilization | core 185.76 um, die 190.08 um, 52% | 52.03% at synthesis, 60.33% final | A0's | sign-off `goals`, `make util-check` |
| instances | 86,991 at synthesis | 86,991 at synthesis, 100,783 placed cells (fill aside) | A0's | sign-off `size`, `make spares-check` |
| hand-off views | built and read back | all 10 read back | all 10 read back | `make views views-check`, `views-a1` |

## What is closed and what is open

Closed: the specification and interface datasheet with both revisions,
the integration notes, the two Murphi models (`make model`), the full-size
RTL, the testbench with its reference model, coverage and mutants in CI, the
A1 patches with bench cases that fail on A0 and pass on A1 (run in CI),
constraints for both modes, the flow from synthesis to GDS with the ECO
and fix stages in the chain, the supply grid from the bump map, chains
stitched by clock leaf, port registers balanced in the tree, the hand-off
views and the device-layer comparison, the proof of each A1 change alone,
and the own checks, each seen to fail on a planted bad input.

Signed off: A0. In run 18, one `make signoff` from an empty build folder,
A0 gives SIGNOFF PASS with 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record not applicable (`lock` because the
release checkout has no locked files beside it; CI and `make check` run
it, and it passes there), and every own check of A0 passes. The fix stage
mends the ECO's last misses in the same build: the capture registers of
the seven endpoints under +3 ps and two slow hold buffers become their
SLVT twins in place (setup -1.5 to +3.1 ps at SS, hold +2.9 ps at FF), and
the ECO's one marker net is routed again, clean after the router's 29th
iteration.

Open:

- A1's `equiv`, so A1 is not signed off. In run 18, as in runs 15 to 17,
  sign-off leaves 9 of 14,983 register next states undecided against A1's
  synthesis (`ev_ecc_corr`, `ev_ecc_uncorr`, one `write_data` bit, five
  `xb_flit_o` bits, `xb_side_o[6]`), none in logic that the ECO touched:
  A1's synthesis restructures the SEC-DED XOR trees, the check's solver
  stops at 50,000 conflicts, and no setting of the command raises that
  limit (signoff 1.6d). The row is a `tool:` row, and the own check `make
  a1-equiv-cones` stands in: in run 18 it proved all 9 next states of A1's
  final netlist equal to A1's synthesis (the longest in 86.3 s); its planted case, one
  syndrome XNOR made XOR, failed with 3 of 9 differing when run by hand on
  run 16's build. It is not sign-off: A1 ends in SIGNOFF OPEN. Everything
  else of A1 passes: `rtl` (14,396 of 14,998 registers proved, 0
  differences in 64 random runs), `frozen` (0 changes of placement, base
  layers, pins and outline), routing with 0 markers, DRC, LVS, timing
  (setup +1.6 ps at SS, hold +2.9 ps at FF).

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
- The per-change proofs (`make a1-proof-a`, `a1-proof-b`) last ran by
  hand, at four threads for sign-off's `rtl` in place of the target's
  eight, on run 17's A0 final database (the same bytes as run 18's), not
  inside `make signoff`. Their planted case, `make a1-proof-bad` (change A
  proved against the RTL of change B), failed as it must on the same
  database. The check they run is sign-off's `rtl`.
- The ECO stage judges clock slew at SS only; sinks over 64 ps at SS are
  taken as near the 60 ps limit at TT (runs 16 to 18: 58.7 ps at TT).
- The ECO stage judges setup and hold of its new and moved cells on
  estimated wires (run 16: setup +3.7 ps there, -1.5 ps after routing and
  extraction); the fix stage now mends such misses on extracted wires, but
  only by Vt swaps, so a miss on a path that is SLVT throughout with an
  SLVT register stays for it.
- The margins are thin: setup +3.1 ps at SS and hold +2.9 ps at FF on A0.
- Why the router ran `net19032` up to M6 at y 166.6 um, above its driver,
  was not found; it took the router 29 iterations to clear (section 4 of
  the run 17 record).
- `flow/eco_fix.tcl` repeats a few procedures and its opening of
  `flow/eco.tcl` (slack line, instance lookup, slew reading); they were
  not moved to a shared file, because a change to `flow/eco.tcl` would run
  the ECO stage again.
- One `make signoff` from an empty build folder takes 5 h 59 min on
  eight threads (run 18), most of it in the serial A0 chain (detailed
  route 78 min, ECO 55 min, fix stage 48 min) and A1's sign-off after it.
- `make a1-equiv-cones` proves only the registers listed in
  `signoff/equiv_cones.txt`, the ones that sign-off's `equiv` left
  undecided; the list is written from the check's `points.txt` by hand,
  and the rest rests on sign-off's `equiv`. It matches flops of the two
  netlists by name.

## Respin A1

A1 is made from A0's final database by `make a1-synth a1-eco`: the patches
of `eco/` applied to A0's RTL, synthesis of the patched sources (the
netlist that sign-off's `equiv` compares with), and `flow/eco_a1.tcl`,
which wires spare cells already placed in A0 to the nets each change needs,
routes only the touched nets and writes A1's final database, DEF and GDS
before extraction; while router markers remain it goes on to iteration 30
and routes the marked nets again. In run 18, as in runs 13 to 17, Change A
took 3 spare cells (INV, NOR2 and a tie, group 52) and Change B 7 (AOI21,
INV, NAND2, two NOR2, OAI21 and the `clk` flop `spare_43_clk_flop_0`,
already on a chain), against 30 each; 28 nets were routed again, with 0
router markers after iteration 3 (run 16: 1 marker after iteration 6);
no instance was added, moved, resized or re-mastered (`make a1-count`),
sign-off's `frozen` check found 0 changes of placement, base layers, pins
and outline, and the 20 device layers of A1's GDS match A0's (`make
device-compare`). Each change alone, connected on run 17's A0 final
database (the same bytes as run 18's), passed sign-off's `rtl` check
against A0's RTL with its own patch (the recipes of `make a1-proof-a` and
`a1-proof-b`, run by hand with four threads: A, 14,395 of 14,998 register
next states and all 588 outputs proved, the rest equal over 64 random runs
of 20,000 cycles; B, 14,382 of 14,998), and `make a1-proof-bad`, change A
against the RTL of change B alone, failed as it must (7 register next
states differ). Run 13 ([runs/13_respin_a1.rst](runs/13_respin_a1.rst))
was the first A1, on run 12's database. A1's sign-off state in run 18 is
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
| `make dft`, `cts`, `route-global`, `route`, `eco`, `eco-fix`, `final` | spare cells and scan stitching, clock tree with chains restitched by leaf, port-register balance and repair, global route with repair, detailed route, the ECO on the routed database (leaf split or a larger leaf driver for clock slew, SLVT clock cells for insertion delay, slew sizing, setup repair and sizing by stage delay, hold repair in place and by buffers, a second round of sizing, useful skew and hold repair on the legal placement), the fix stage on the ECO's extracted database (SLVT twins for the last setup and slew misses where hold allows, a new route of the nets that the router's markers name), fill, netlists, DEF and GDS |
| `make signoff` | both levels: the flow to GDS, `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) and every own check on A0's final database, then the A1 ECO, `signoff run signoff/irp_a1.toml` and A1's own checks (`-j2` runs the two levels side by side) |
| `make a1-rtl`, `a1-function` | A0's sources with the patches of `eco/` in `build/a1`, and the function checks of `signoff/irp_a1.toml` on them |
| `make a1-synth`, `a1-eco`, `a1-count` | synthesis of the A1 sources, the spare-cell ECO on A0's final database into `build/irp_a1/`, and the count of gates each change uses |
| `make a1-proof-a`, `a1-proof-b`, `a1-proof-bad` | one change alone connected on A0's final database before routing, and sign-off's `rtl` check of that netlist against A0's RTL with that patch alone (`signoff/irp_a1_change.toml`); `a1-proof-bad` proves change A against the RTL of change B and must see `rtl` fail |
| `make views`, `views-check` | hand-off views of the final database (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC per mode), each read back; `IRP_BUILD=build/irp_a1` for A1 |
| `make device-compare` | XOR of every layer below M1 between A0's and A1's GDS |
| `make a1-equiv-cones` | next-state proof of the A1 registers listed in `signoff/equiv_cones.txt` (those that sign-off's `equiv` leaves undecided), A1's final netlist against A1's synthesis, with ABC's `iprove`; `a1-equiv-cones-bad` plants one syndrome XNOR made XOR |
| `make final-report` | setup, hold and stage-5 compare slack of the final database at SS, from the fix stage's SPEF (`reports/6_final_summary.txt`) |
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
