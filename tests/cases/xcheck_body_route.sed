# ============================================================================
# xcheck_body_route.sed
# Held port of a body flit request with bit 0 inverted
# ============================================================================

# Applied to a copy of rtl/irp_sel.sv. Bit 0 of the held port is inverted
# for a body or tail flit taken from the buffer, so its request names
# another output than its head's.
s/^\( *body_item\.port *= *\)body_route\.port;$/\1body_route.port ^ 6'd1;/
