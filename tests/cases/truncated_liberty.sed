# ============================================================================
# truncated_liberty.sed
# Timing model cut off inside its first timing group
# ============================================================================

# Applied to a copy of the slow model. Output stops after the first line
# that opens a timing group, as a copy broken off in transfer would.
/^ *timing() *{/q
