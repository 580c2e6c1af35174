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

![Cell density of the placed run 6](runs/irp_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings and their
covering tests in [doc/design_review.rst](doc/design_review.rst), and the
Murphi models in [doc/models.rst](doc/models.rst).

## Targets and results

The figures below come from commit `f08fb29` (RTL, bench and sign-off
function checks) and from flow run 6 of [runs/runs.rst](runs/runs.rst), which
placed that RTL with the flow of commit `3861a23`. The design has not been
routed yet, so it is not signed off. Timing figures are at SS with ideal
clocks and rest on typical-only SRAM views, so they are estimates.

| target | specification | result | source |
|---|---|---|---|
| flits per 1000 cycles | at least 990 | 1000 | `+test=workload` |
| route decisions per 1000 cycles | at least 990 | 1000 | `+test=workload` |
| head to first request | at most 6 cycles | asserted in every run | bench |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| line and branch coverage | at least 90% | passed | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 14 of 20 | `signoff --only mutants` |
| placed setup WNS at SS | no worse than -50 ps | -2.2 ps (TNS -11.7 ps) | run 6 |
| stage-5 compare slack, placed | at least +100 ps | +98.2 ps | run 6 |
| setup WNS at SS, global route | (judged at sign-off) | -36.9 ps, compare slack +80.7 ps | run 6 |
| global-route overflow | 0 | 0, also over the buffer row | run 6 |
| SLVT share | at most 35% | 1.4% | run 6 |
| instances | about 48,000 | 85,570 cells at synthesis, 95,421 after placement | run 6 |
| core | square, 52% at synthesis | 186.84 um square, 51.5% | run 6 |
| constraints and taps | sign-off early checks | passed | `signoff --early` on run 6 |
| static IR drop | at most 3% per rail | not measured | needs a routed database |
| clock insertion delay | at most 350 ps | not measured | no clock tree yet |
| spare cells, scan chains | 2%, 16 chains under 650 flops | not built yet | |

## What is closed and what is open

Closed: the specification and interface datasheet, the two Murphi models
(`make model`), the full-size RTL of every unit, the self-checking testbench
with its reference model, coverage and the mutant bar, constraints for both
modes, and the flow through placement and global route with a floorplan check.

Open:

- The stage-5 compare has +98.2 ps of the +100 ps kept for the respin at
  placement, and global route reads about 35 ps worse than placement with no
  repair after it (-36.9 ps, compare +80.7 ps). Runs 1 to 6 record the causes
  and fixes.
- Size. Synthesis gives 85,570 cells and placement 95,421 instances against
  the planned 48,000, mainly from slot metadata and pick state held in flops
  (about 7,800 flops in the list manager). The 14,736 scan flops also exceed
  what 15 scan chains of under 650 flops can hold, so the RTL has to shrink
  before scan stitching, and the core is 186.84 um on a side against the
  planned 153 um. `N_INT` stays at 2 (runs/00_sizing.rst gives the counts at
  1, 2 and 3). The locked `cells` setting of 96,000 is twice the planned
  size, so the sign-off size bar would pass this netlist; signoff/pending
  lists it.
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
