# ============================================================================
# irp_a1_change.toml
# Proof of one change of A1 alone against A0's RTL with that change's patch
# ============================================================================

# make a1-proof-a and a1-proof-b write build/a1_CHANGE/design.json, which
# names A0's RTL with eco/change_CHANGE.patch alone, and connect that change
# alone on A0's final database with flow/eco_a1.tcl, before routing. Only
# the rtl check is run on it; the bench in that design file is A1's and is
# not run here.
include  = ["signoff/irp_a1.limits.toml", "signoff/irp_a1_common.toml"]
name     = "irp_a1_change-$change"
design   = "build/a1_$change/design.json"
patience = 6

[vars]
change = "a"

[files]
odb = "build/irp_a1_$change/5_logic.odb"
