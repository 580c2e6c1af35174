# ============================================================================
# irp.toml
# Sign-off configuration of base revision A0
# ============================================================================

include  = "signoff/irp.limits.toml"
design   = "design.json"
patience = 3

# The final database by default; -D stage=3_place judges the placed one
[vars]
stage = "6_final"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/irp/1_synth.v"
odb   = "build/irp/$stage.odb"
gds   = "build/irp/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irp_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------

# The specification budgets the functional ports in func and the scan ports in
# shift. In shift every other port takes the scan ports' share of the period.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/model/irp_fault_pkg.sv", "tb/model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/model/irp_fault_pkg.sv", "tb/model/fakeram_256x128.sv"]
