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
table and the counters. The design is revision A0 (level `irp`, `N_INT` = 2,
twelve macros). A metal-only respin A1 (level `irp_a1`) is planned on its
routed database.

![Routed layout of run 11, without supply straps and fill](runs/irp_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Targets and results

The layout figures come from runs 10 and 11 of [runs/runs.rst](runs/runs.rst),
both from the RTL of commit `11798ac` (unchanged since). Run 10 went through
the flow of commit `3e431d6` to GDS, and one whole `signoff run
signoff/irp.toml` in both modes on its final database ended in SIGNOFF FAIL
([runs/10_routed_signoff.rst](runs/10_routed_signoff.rst)). Run 11 restarted
from run 10's stitched database with the clock tree of commit `ed6f249` and
the router of commit `2e4ddcb`, and sign-off ran with `--only` on the checks
that its layout changes ([runs/11_gate_trees.rst](runs/11_gate_trees.rst)).
The design is not signed off. The function figures come from commit
`92a21d6`. Timing rests on typical-only SRAM views, so it is an estimate.

| target | specification | result | source |
|---|---|---|---|
| flits per 1000 cycles | at least 990 | 1000 | `+test=workload` |
| route decisions per 1000 cycles | at least 990 | 1000 | `+test=workload` |
| head to first request | at most 6 cycles | asserted in every run | bench |
| bench runs | all pass | 12 of 12 | sign-off `bench`, run 10 |
| line and branch coverage | at least 90% | 99.2% and 99.0% | sign-off `coverage`, run 10 |
| mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off `mutants`, run 10 |
| gate-level bench | all runs on both netlists | 22 of 24: the scan-mode case of reset_core fails on both netlists, cause not found | sign-off `gatesim`, runs 10 and 11 |
| equivalence, netlist to RTL | proved | passed (989 of 47,031 points by random cycles in `rtl`) | sign-off `equiv`, `rtl`, run 10 |
| structure | no latch, loop, constant output or unread input unless listed | passed, with the reserved and unread pins listed | sign-off `structure`, run 11 |
| placed setup WNS at SS | no worse than -50 ps | -1.3 ps | run 10 |
| stage-5 compare slack | at least +100 ps | +131.3 ps placed, +117.2 ps routed | runs 10 and 11 |
| setup and hold, extracted, both modes | no violation | setup -10.3 ps (7 endpoints), hold -2.0 ps at FF (1 endpoint); run 10: -0.9 ps and -7.2 ps | sign-off `slack`, run 11 |
| port skew at port registers | at most 50 ps | 57.9 ps, 4 of 1,959 registers over; not judged in run 11 | sign-off `clocks`, run 10 |
| slew | at most 320 ps | passed (run 10: 322.1 ps on 9 pins) | sign-off `electrical`, run 11 |
| core clock insertion delay | at most 350 ps at SS | 326.6 ps with the routed SPEF (run 10: 359.2 ps) | `make insertion-check`, run 11 |
| global-route overflow | 0 | 0 | run 10 |
| routing, DRC and LVS | clean | 7 router markers; routing 3 and DRC 2 markers, all at the clk trunk's M7 jog beside the clk pin; LVS passed (run 10: 4,044 router markers, 145 shorts) | sign-off, run 11 |
| antenna | none | none | sign-off `antenna`, run 10 |
| static IR drop | at most 3% per rail | VDD 15.0%, VSS 5.5% at 123 mW | sign-off `ir`, runs 10 and 11 |
| SLVT share | at most 35% of cells | 0.25% | `make vt-check`, run 11 |
| spare cells | 2% in fixed-mix groups, 25 um reach | 2,560 in 64 groups, 2.26% of 113,351 instances | `make spares-check`, run 11 |
| scan chains | 16 chains, under 650 flops | 15 of 997 or 998 flops, 1 of 215; shift simulation passes on all 16 | `make scan-shift`, run 11 |
| starting utilization | 52% at synthesis, square | 51.43%, core 185.76 um, die 190.08 um; 61.6% final | `make util-check`, run 10 |
| instances | about 48,000 | 86,991 cells at synthesis, 113,351 final | run 11 |
| four-state reset check | no control output unknown | none unknown | `make xcheck`, run 10 |

The outline follows from 52% starting utilization of the earlier synthesis:
11,194 um2 of standard cells and 6,741.5 um2 of macros over a square core of
185.76 um, with a die of 190.08 um. It is to be fixed as a limit at RTL
freeze.

## What is closed and what is open

Closed: the specification and interface datasheet, the two Murphi models
(`make model`), the full-size RTL, the testbench with its reference model,
coverage and mutants in CI (every drawn mutant caught), constraints for both
modes, the flow from synthesis to GDS with repair after global route, the
own checks, each seen to fail on a planted bad input and all passing on run
11's final database but the chain length, and one whole sign-off run on a
routed GDS in both modes (run 10).

Open, each with its figure in signoff/pending:

- Static drop (DR11). VDD drops 15.0% and VSS 5.5% against 3%. The
  workload draws 123 mW, about 3.4 W/mm2, and with bumps on a 50 um grid for
  each rail and M9 straps on a 21.6 um pitch, three of the nine VDD pads lie
  over no VDD strap. The straps must be denser and aligned with the bumps,
  which changes the floorplan stage.
- Timing. Run 11 misses setup by 10.3 ps on 7 endpoints (six crossbar output
  registers) and hold at FF by 2.0 ps on one scan input path; run 10's port
  skew of 57.9 ps was not judged again. The ECO stage (`make eco`,
  `flow/eco.tcl`) repairs these on the routed database, but its detailed
  route stopped twice on scan-enable pins without an access point
  (DRT-1231), so it is not in the chain to `final` and no ECO has landed.
- Gate-level bench. The scan-mode case of reset_core fails on both netlists
  (`lnk_rdy_o` still 1 three cycles into `rst_n`) while it passes on the RTL,
  and `equiv` and `rtl` prove the netlist equal to the RTL with scan_mode
  at 0. Freeing scan_mode in the configuration did not change the result.
  The cause is not found.
- Routing and DRC. Run 11's router ended at 7 markers. Sign-off finds 3 routing and 2 DRC markers, all where the clock trunk's M7 wire turns beside the `clk` pin: the trunk's double-width rule gives an M7 width of twice the minimum there, which the deck forbids on a horizontal M7 segment.
- Whole run. Run 11's sign-off left out the checks that its changes cannot
  move (function, equivalence, crossings, constraints) and `clocks`, and
  `runs/signoff.csv` still needs a run with `--record`.
- Size. Synthesis gives 86,991 cells against the planned 48,000, and the
  14,856 flops need 16 chains of about 1,000 flops, not under 650. The locked
  `cells` setting of 96,000 is twice the planned size, so the sign-off size
  bar passes this netlist; signoff/pending keeps the row, so `size` reports a
  pending row with no miss. `N_INT` stays at 2 (runs/00_sizing.rst).
- Hold repair adds about 10,400 cells, many on scan links between flops of
  different leaves. The stitching does not yet order chains by leaf.
- The four-state check's own top does not compare a body's route with its
  head's, so a wrong route shows only through the RTL assertions.
- The stage-5 compare slack moved between +58.9 and +163.2 ps over five
  syntheses of nearly the same RTL, because ABC maps the weight comparator as
  a ripple or a tree, so the +100 ps margin is not held by the RTL alone.

## Building and testing

The test command, which `.ci/run` calls, is:

    make check

It runs `signoff run signoff/irp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (synthesis, floorplan, scan flop swap, placement,
each stage restarted only when the content of its inputs changes), the early
sign-off checks on the placed database and the floorplan check with its
planted-fault case. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis, floorplan with the scan flop swap, placement into `build/irp/` |
| `make dft`, `cts`, `route-global`, `route`, `final` | spare cells and scan stitching, clock tree with repair, global route with repair, detailed route, fill, netlists, DEF and GDS |
| `make eco` | timing ECO on the routed database (not in the chain to `final`: its detailed route stops on DRT-1231) |
| `make groute`, `picture`, `picture-final` | global route of the placed database, layout and congestion pictures |
| `make signoff` | the flow to GDS, then `signoff run signoff/irp.toml` (extra flags in `SIGNOFF_FLAGS`) and every own check on the final database |
| `make spares-check`, `insertion-check`, `scan-shift`, `vt-check`, `util-check`, `xcheck` | own checks: spare cells, core clock insertion delay, scan shift simulation through every chain, SLVT share, starting utilization, four-state reset simulation in Icarus |
| `make <check>-bad`, `gds-check`, `route-check`, `model-bad` | the same checks on planted bad inputs from `tests/cases/`, each of which must fail |
| `make model` | both Murphi models (needs the Debian package `rumur`) |
| `make function` | the function checks of sign-off alone |

The design is flat, one level with no hardened partition, so sign-off's own
timing is the flat timing and no separate flat-timing script is needed.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module (at `$PYTHON_EXE`) for the GDS, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and `rumur` for
the models. `build/` holds every generated file and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `irp` |
| `tb/` | testbench, reference model, allocator and link models; `tb/model/` macro simulation models |
| `model/` | Murphi models and their make fragment |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface datasheet, review table, models |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs the project writes for its own checks |
