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

![Placement of run 20: table macros in the north-west corner, the buffer row in the south band, density by colour](runs/irp_plan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Release state

Release 1.0 (commit `0121cde`, tag `v1.0`, run 18) stays the latest
release: A0 signed off (SIGNOFF PASS), A1 at SIGNOFF OPEN on its `equiv`
`tool:` row. Its RTL differs from the current one only in the assertion
reset flags, which change the synthesized netlist, so its databases and
figures are not those of the current commit.

Release 1.1 is not declared: no build of the current sources from an
empty build folder has ended with A0 at SIGNOFF PASS. Two such builds, each
one `make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean
checkout, have run:

- Run 20 ([runs/20_release.rst](runs/20_release.rst)), begun on commit
  `6d3ec42` and moved to `82cd767` during detailed route, before the fix
  stage, the only stage whose script differs. A0 (level `irp`) ended in
  SIGNOFF FAIL: 26 checks passed and `clocks` failed on clock-pin slew at
  TT (73.4 ps against 60 ps on 6 of 15,176 clock pins, the spare flops of
  one leaf of the tree); every own check of A0 passed. The run stopped
  2 h 37 min in, with the machine, while A1's (level `irp_a1`) sign-off
  command ran: until then it had printed `clocks` failed on the same pins
  and `rtl` passed, and every other check that had ended passed, but
  `equiv` had not ended and no A1 report was written.
- Run 21 ([runs/21_build.rst](runs/21_build.rst)), at commit `288564d`,
  whose ECO stage splits the leaf that failed in run 20. It built A0 from synthesis to GDS in about 4 h on a slower machine and ran the command on it: every item of every check passed, clock-pin slew at TT included (39.36 ps against 60 ps on 15,176 pins), but the verdict is SIGNOFF FAIL (27 passed), because `clocks` fails the pending row `irp:clocks` that nothing fails under any longer ("remove the row"); the row is now removed. Setup +7.2 ps at SS, hold +6.3 ps at FF, port skew 31.5 ps, IR 2.01%, 123.1 mW, cell area 13,840 um2. The A0 own checks that ended passed (insertion 342.7 ps at SS, spares, scan shift, Vt, utilization, four-state with its planted case, random-start bench, views). A1's ECO ended and its own checks scan-shift, vt-check, a1-count, spares-check-a1, spares-check-a1-bad and device-compare passed; the run was stopped during A1's sign-off, about 5 h in, so it is no release build.

Timing rests on typical-only SRAM views, so it is an estimate.

## Targets and results

Figures of run 20 (commit `82cd767`): A0 from `build/signoff/irp/report.json`
and the own checks' logs; A1 from the own checks that ended before the run
stopped. A1's sign-off report was not written, so its sign-off figures are
not given; "passed" marks a check that the command printed as passed before
the stop.

| target | specification | A0, run 20 | A1, run 20 | source |
|---|---|---|---|---|
| flits and route decisions per 1000 cycles | at least 990 each | 1000 and 1000 | 1000 and 1000 | `+test=workload`, sign-off `bench` |
| head to first request | at most 6 cycles | asserted in every run | asserted | bench |
| bench runs | all pass | 16 of 16 items | 16 of 16 items | sign-off `bench` |
| bench from all ones and random starts | all pass | 48 of 48 runs | -- | `make bench-random` |
| line and branch coverage | at least 90% | 99.2% and 99.1% | passed | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 100% | passed | sign-off `mutants` |
| gate-level bench | all runs on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| netlist to synthesis | proved | 14,987 of 14,987 registers | did not end; run 18: 9 of 14,983 undecided (`tool:` row), all 9 proved by `a1-equiv-cones` (9 of 9 in run 20) | sign-off `equiv`, own `a1-equiv-cones` |
| netlist to RTL | proved, random runs for the rest | 14,346 of 14,998 registers proved, 0 differences in 64 random runs | passed | sign-off `rtl` |
| each A1 change against its own patched RTL | proved | -- | change A proved (`a1-proof-a`); `a1-proof-b` and `a1-proof-bad` did not end | `make a1-proof-a`, `a1-proof-b`, `a1-proof-bad` |
| four-state check | no control output unknown after reset; body routes equal their head's | passes, 15 body requests and 14 body flits compared | A0's | `make xcheck`, `xcheck-route-bad` |
| structure, crossings | as listed | passed | passed | sign-off `structure`, `crossings` |
| setup, extracted, both modes | no violation | +7.3 ps at SS (table copy 1 to `u_list.g_pick[6].state[35]`); +133.2 ps at TT | +7.3 ps at SS in the ECO stage; sign-off figure not written | sign-off `slack` |
| hold, extracted, both modes | no violation | +5.3 ps at FF (`est_i[552]`), +22.7 ps at SS | passed | sign-off `slack` |
| stage-5 compare slack | at least +100 ps at placement | +155.9 ps placed, +123.0 ps on the final database | A0's | flow, `make final-report` |
| port skew | at most 50 ps | 31.5 ps at SS | 31.5 ps at SS | sign-off `clocks` |
| clock-pin slew | at most 60 ps at TT | **73.4 ps on 6 pins (miss)** | **73.4 ps (miss)** | sign-off `clocks` |
| slew, capacitance, fanout | within limits | no miss; worst slew 300.8 ps at SS | passed | sign-off `electrical` |
| core clock insertion delay | at most 350 ps at SS | 343.0 ps (mean 304.8 ps) | passed | `make insertion-check` |
| routing | clean | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | sign-off `routing` |
| DRC | clean | passed | passed | sign-off `drc` |
| LVS | clean | passed | passed | sign-off `lvs` |
| static IR drop | at most 3% per rail | VDD 1.82% (12.7 mV), VSS 2.01% at 123.1 mW | passed | sign-off `ir`, `power` |
| A1 gates per change | at most 30, spares only | -- | A 3, B 7; nothing added, removed, moved or re-mastered | `make a1-count` |
| A1 spares left | every unused spare tied, placed, chained as in A0 | -- | 2,551 of 2,560 free, 13 of 13 items | `make spares-check-a1` |
| A1 frozen base | placement, base layers, pins and outline | -- | 4 of 4 items passed | sign-off `frozen` |
| device layers, A1 against A0 | no difference | -- | 0 differences on 20 layers | `make device-compare` |
| SLVT share | at most 35% of cells | 1.67% of 100,119 cells | passed | `make vt-check` |
| scan chains | 16, at most 1,000 on `clk`, 250 on `pclk` | shift simulation passes on all 16 | shift passes on A1's 16 chains | `make scan-shift` |
| outline and starting utilization | core 185.76 um, die 190.08 um, 52% | 51.97% at synthesis | A0's | sign-off `goals`, `make util-check` |
| instances | 86,734 at synthesis | 86,734 at synthesis | 86,473 at synthesis | sign-off `size`, `make spares-check` |
| hand-off views | built and read back | all 10 read back | all 10 read back | `make views views-check`, `views-a1` |

## What is closed and what is open

Closed: the specification and interface datasheet with both revisions,
the integration notes, the two Murphi models (`make model`), the full-size
RTL with its assertions armed only after a first reset, the testbench with
its reference model, coverage, mutants and the random-start bench in CI,
the A1 patches with bench cases that fail on A0 and pass on A1 (run in CI),
constraints for both modes, the flow from synthesis to GDS with the ECO
and fix stages in the chain (the fix stage now also slows the last hold
paths at FF in place), the supply grid from the bump map, chains stitched
by clock leaf, port registers balanced in the tree, the hand-off views and
the device-layer comparison, the proof of each A1 change alone inside
`make signoff`, the A1 spare check with its inventory, and the own checks,
each seen to fail on a planted bad input.

Signed off: A0 of release 1.0 (run 18). Nothing at the current commit.

Open:

- Clock-pin slew at TT, both levels (run 20): 73.4 ps against 60 ps on 6
  of 15,176 clock pins, the six spare flops of one leaf net
  (`clknet_3_5__leaf_clk_tap_2_0_out`, a BUFx8 21 um west of them, up to
  80.5 ps at SS). The ECO stage of run 20 found no driver size that brings
  the leaf under its 64 ps at SS and left it, since the routed wire, not
  the driver, sets the slew. The changed netlist gave the tree this leaf;
  runs 16 to 18 read 58.7 ps. The ECO stage now splits such a leaf into
  groups of sinks within 20 um of one another, each behind a BUFx4 of its
  own (commit `288564d`). In run 21 the split took those pins under 40 ps at TT and sign-off read 39.36 ps, 0 of 15,176 pins over; the A0 row is removed, and the A1 row stays until an A1 sign-off on a build with the split ends. The A1 row stands in `signoff/pending`.
- A1's sign-off: run 20 stopped before its command ended, so the last A1
  sign-off that ended is release 1.0's (run 18, SIGNOFF OPEN on the
  `equiv` `tool:` row). Run 20's A1 own checks that ended passed;
  `a1-proof-b` and `a1-proof-bad` were running at the stop.
- Release 1.1: not declared, because no build of the current sources from
  an empty build folder has ended with A0 at SIGNOFF PASS and A1 at
  SIGNOFF OPEN on its `equiv` `tool:` row alone, with every own check of
  both levels passing.

Weaknesses found and not fixed:

- The assertion reset flags (`reset_seen` in the list, selector, table and
  APB units) have no load in synthesis, yet adding them changed how
  synthesis maps the block (86,991 to 86,734 cells), so release 1.1's
  databases are not release 1.0's and every layout figure comes from run
  19. A flag kept out of synthesis by a preprocessor switch gave release
  1.0's netlist exactly but fails sign-off's `design` check.
- `make bench-random` builds the bench with its own Verilator command, not
  the command's, and uses a behavioural clock gate (`tb/model/icg_cell.sv`)
  in place of the kit's cell model, which Verilator cannot build.
- The four-state check's top does not reach a repeat that the allocator
  ignores (its allocator model never produces one), nor poisoned tails after
  a core reset alone; its check that `xb_valid_o` follows the grants was not
  seen to fail on its own.
- The A1 spare check compares scan neighbours flop to flop, not the buffers
  between them, names only the last untied pin in its `inputs_tied` line,
  and leaves the tie cells out of the inventory.
- The stage-5 compare slack moved between +58.9 and +163.2 ps over five
  syntheses of nearly the same RTL, because ABC maps the weight comparator
  as a ripple or a tree, so the +100 ps margin is not held by the RTL alone.
- A1 leaves the four A0 registers `u_sel.b_port_lower_q[2,3,6,7]` unread.
- The ECO stage judges clock slew at SS only; sinks over 64 ps at SS are
  taken as near the 60 ps limit at TT.
- The ECO stage judges setup and hold of its new and moved cells on
  estimated wires (run 19: setup +8.1 and hold +7.1 ps at FF there, -6.7
  and -7.8 ps after routing and extraction). The fix stage mends such misses
  on extracted wires, but only by swapping cells in place (an SLVT twin for
  setup and slew, a weaker or LVT cell no wider than the old one for hold),
  so a miss that no such swap reaches stays for it.
- Why the router ran `net19032` up to M6 at y 166.6 um in runs 16 to 18,
  above its driver, was not found.
- `flow/eco_fix.tcl` repeats a few procedures and its opening of
  `flow/eco.tcl` (slack line, instance lookup, slew reading); they were
  not moved to a shared file, because a change to `flow/eco.tcl` would run
  the ECO stage again.
- The margins are thin: setup +7.3 ps at SS and hold +5.3 ps at FF on A0
  in run 20, and the insertion delay is 7.0 ps under its limit, all on
  typical-only SRAM views.
- One `make signoff` from an empty build folder is long and its length
  depends on the machine: 5 h 59 min in run 18 and 2 h 50 min in a repeat
  of release 1.0 on a faster machine; run 20 had run 2 h 37 min and was in
  A1's sign-off when it stopped. Run 21, on a slower machine, reached the end of A0's sign-off after about 4 h 50 min.
- `make a1-equiv-cones` proves only the registers listed in
  `signoff/equiv_cones.txt`, the ones that sign-off's `equiv` left
  undecided; the list is written from the check's `points.txt` by hand,
  and the rest rests on sign-off's `equiv`. It matches flops of the two
  netlists by name.
- The planted case of the cone proof, `make a1-equiv-cones-bad`, is not
  among the own checks of `make signoff`, and its sed script names the
  gate by its input nets, so a new netlist can leave it with nothing to
  change: run 20's A1 netlist needed a new pair of data bits. With that
  pair it failed as it must on run 20's A1 netlist (3 of 9 differ), run by
  hand after the build.

## Respin A1

A1 is made from A0's final database by `make a1-synth a1-eco`: the patches
of `eco/` applied to A0's RTL, synthesis of the patched sources (the
netlist that sign-off's `equiv` compares with), and `flow/eco_a1.tcl`,
which wires spare cells already placed in A0 to the nets each change needs,
routes only the touched nets and writes A1's final database, DEF and GDS
before extraction; while router markers remain it goes on to iteration 30
and routes the marked nets again. In run 20, as in runs 13 to 18, Change A
took 3 spare cells (INV, NOR2 and a tie, group 52) and Change B 7 (AOI21,
INV, NAND2, two NOR2, OAI21 and the `clk` flop `spare_43_clk_flop_0`,
already on a chain), against 30 each; 28 nets were routed again, with 0
router markers; no instance was added, moved, resized or re-mastered
(`make a1-count`), sign-off's `frozen` check found 0 changes of placement,
base layers, pins and outline, and the 20 device layers of A1's GDS match
A0's (`make device-compare`). `make spares-check-a1` found every other
spare tied, placed and on its chain as in A0, with 2,551 of 2,560 spares
left free (the inventory is in the integration notes, section 8.1). Of the
per-change proofs, `a1-proof-a` proved change A alone on run 20's A0
database (about 13 minutes); `a1-proof-b` and `a1-proof-bad` were running
when the run stopped. Release 1.0's proofs passed on run 17's database.
Run 13 ([runs/13_respin_a1.rst](runs/13_respin_a1.rst)) was the first A1,
on run 12's database. A1's sign-off state in run 20 is listed above.

## Building and testing

The test command, which `.ci/run` calls, is:

    make check

It runs `signoff run signoff/irp.toml --only lock,design,bench,coverage,mutants`,
the random-start bench with its planted case, the flow through placement (synthesis, floorplan, scan flop swap, placement,
each stage restarted only when the content of its inputs changes), the early
sign-off checks on the placed database, the floorplan check with its
planted-fault case, and lock, design and bench of `signoff/irp_a1.toml` on the
A1 sources. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis, floorplan with the scan flop swap and the supply grid, placement into `build/irp/` |
| `make dft`, `cts`, `route-global`, `route`, `eco`, `eco-fix`, `final` | spare cells and scan stitching, clock tree with chains restitched by leaf, port-register balance and repair, global route with repair, detailed route, the ECO on the routed database (leaf split or a larger leaf driver for clock slew, SLVT clock cells for insertion delay, slew sizing, setup repair and sizing by stage delay, hold repair in place and by buffers, a second round of sizing, useful skew and hold repair on the legal placement), the fix stage on the ECO's extracted database (SLVT twins for the last setup and slew misses where hold allows, a new route of the nets that the router's markers name), fill, netlists, DEF and GDS |
| `make signoff` | both levels: the flow to GDS, `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) with every own check beside it on A0's final database, then the A1 ECO, `signoff run signoff/irp_a1.toml` with A1's own checks beside it, the per-change proofs among them (`-j2` runs the two levels side by side) |
| `make a1-rtl`, `a1-function` | A0's sources with the patches of `eco/` in `build/a1`, and the function checks of `signoff/irp_a1.toml` on them |
| `make a1-synth`, `a1-eco`, `a1-count` | synthesis of the A1 sources, the spare-cell ECO on A0's final database into `build/irp_a1/`, and the count of gates each change uses |
| `make a1-proof-a`, `a1-proof-b`, `a1-proof-bad` | one change alone connected on A0's final database before routing, and sign-off's `rtl` check of that netlist against A0's RTL with that patch alone (`signoff/irp_a1_change.toml`); `a1-proof-bad` proves change A against the RTL of change B and must see `rtl` fail |
| `make views`, `views-check` | hand-off views of the final database (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC per mode), each read back; `IRP_BUILD=build/irp_a1` for A1 |
| `make device-compare` | XOR of every layer below M1 between A0's and A1's GDS |
| `make a1-equiv-cones` | next-state proof of the A1 registers listed in `signoff/equiv_cones.txt` (those that sign-off's `equiv` leaves undecided), A1's final netlist against A1's synthesis, with ABC's `iprove`; `a1-equiv-cones-bad` plants one syndrome XNOR made XOR |
| `make final-report` | setup, hold and stage-5 compare slack of the final database at SS, from the fix stage's SPEF (`reports/6_final_summary.txt`) |
| `make groute`, `picture`, `picture-final` | global route of the placed database, layout and congestion pictures |
| `make spares-check`, `insertion-check`, `scan-shift`, `vt-check`, `util-check`, `xcheck`, `drop-check` | own checks: spare cells, core clock insertion delay, scan shift simulation through every chain, SLVT share, starting utilization, four-state reset simulation in Icarus with every body flit's route compared with its head's, static drop on the placed database |
| `make spares-check-a1` | the spare check on A1: the spares that the ECO stage lists as used are left out, every other one must be tied, placed and on its chain as in A0, and the inventory left is printed by group and cell type |
| `make bench-random` | every bench run from all ones and from three random register starts (Verilator) |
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
