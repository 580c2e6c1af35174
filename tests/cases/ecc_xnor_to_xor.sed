# ============================================================================
# ecc_xnor_to_xor.sed
# One syndrome XNOR of A1's ECC decoder made an XOR
# ============================================================================

# Applied to a copy of A1's final netlist. The gate pairs read data bits 414
# and 410 of buffer word 5 (414 and 413 before the netlist of run 19), so
# its output reaches ev_ecc_corr. The pin lines
# of an instance are matched together, which picks one gate of the three
# that read bit 414.
/^ XNOR2x2_ASAP7_75t_L [^ ]* (\.A(\\u_buf\.sram_data\[414\] ),$/ {
    N
    s/^ XNOR2x2\(_ASAP7_75t_L [^ ]* (\.A(\\u_buf\.sram_data\[414\] ),\n *\.B(\\u_buf\.sram_data\[410\] ),\)$/ XOR2x2\1/
}
