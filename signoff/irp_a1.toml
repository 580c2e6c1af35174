# ============================================================================
# irp_a1.toml
# Sign-off configuration of the metal-only respin A1
# ============================================================================

# eco/design_a1.json names the RTL and bench in build/a1, which are A0's with
# the patches of eco/ applied (make a1-rtl). Modes, port budgets, structure,
# scan, crossings, macros and power are in irp_a1_common.toml, which the
# proof of each change alone (irp_a1_change.toml) shares.
include  = ["signoff/irp_a1.limits.toml", "signoff/irp_a1_common.toml"]
design   = "eco/design_a1.json"
patience = 6

# The final database by default, and -D stage=NAME another stage
[vars]
stage = "6_final"
build = "build/irp_a1"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# synth must be the netlist synthesised from build/a1/rtl. equiv compares the
# spare-cell database with it, and rtl compares the database with build/a1/rtl.
[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Both changes are wired from spare cells already placed in A0, so every
# cell keeps its place and the device layers stay those of A0
[frozen]
start = "build/irp/6_final.odb"
keep  = ["placement", "base_layers", "pins", "outline"]

