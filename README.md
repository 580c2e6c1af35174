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

![Placement of run 4](runs/irp_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Targets and results

The figures below come from commit `c48d576` (RTL and bench) and from flow
run 4 of [runs/runs.rst](runs/runs.rst), whose RTL was the working copy just
before that commit. The design has not been routed yet, so it is not signed
off. Timing figures are at SS with ideal clocks and rest on typical-only SRAM
views, so they are estimates.

| target | specification | result | source |
|---|---|---|---|
| flits per 1000 cycles | at least 990 | 1000 | `+test=workload` |
| route decisions per 1000 cycles | at least 990 | 1000 | `+test=workload` |
| head to first request | at most 6 cycles | asserted in every run, 5 measured | bench |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| line and branch coverage | at least 90% | passed | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | passed | `signoff --only mutants` |
| placed setup WNS at SS | no worse than -50 ps | -75.9 ps | run 4 |
| stage-5 compare slack, placed | at least +100 ps | +55.5 ps | run 4 |
| global-route overflow | 0 | 0 | run 4 |
| SLVT share | at most 35% | 4.3% | run 4 |
| instances | about 48,000 | 85,223 after placement | run 4 |
| constraints and taps | sign-off early checks | passed | `signoff --early` on run 4 |
| static IR drop | at most 3% per rail | not measured | needs a routed database |
| clock insertion delay | at most 350 ps | not measured | no clock tree yet |
| spare cells, scan chains | 2%, 16 chains under 650 flops | not built yet | |

## What is closed and what is open

Closed: the specification and interface datasheet, the two Murphi models
(`make model`), the full-size RTL of every unit, the self-checking testbench
with its reference model, coverage and the mutant bar, constraints for both
modes, and the flow through placement and global route with a floorplan check.

Open:

- Placed setup timing misses the 5% target by 26 ps, and the stage-5 compare
  has +55 ps of the +100 ps kept for the respin (runs 1 to 4 record the
  causes and fixes so far).
- Size. Synthesis gives about 75,000 cells and placement 85,000 instances
  against the planned 48,000, mainly from slot metadata held in flops
  (about 7,800 flops in the list manager). The 14,700 `clk` flops also exceed
  what 15 scan chains of under 650 flops can hold, so the RTL has to shrink
  before scan stitching. `N_INT` stays at 2 (runs/runs.rst gives the counts
  at 1, 2 and 3).
- Clock tree, scan stitching, spare cells, routing, GDS and the whole sign-off
  run have not been made. The drop check (DR11) needs routed nets and has not
  run. The spare-cell check (DR10) does not exist yet.
- Mutant survivors, which the bar allows but which still want better tests:
  the kept-intermediate queue index and bits in `irp_sel`, one tie term of the
  pair compare, metadata load enables of two slots, one VC's aging, the APB
  finish condition at core reset entry, and one counter bit.
- The Murphi models follow two choices that differ from the RTL (the repeat
  marking and the order of aged VCs against new heads); doc/models.rst says
  which, and the models have not been run with the RTL's choices.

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
| `make synth`, `floorplan`, `place`, `groute`, `picture` | flow stages into `build/irp/` |
| `make model` | both Murphi models (needs the Debian package `rumur`) |
| `make function` | the function checks of sign-off alone |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3,
and `rumur` for the models. `build/` holds every generated file and is not
committed.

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
