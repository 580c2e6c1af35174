# ============================================================================
# no_reset_guard.sed
# List assertions armed before any reset
# ============================================================================

s/^  logic reset_seen = 1'b0;$/  logic reset_seen = 1'b1;/
