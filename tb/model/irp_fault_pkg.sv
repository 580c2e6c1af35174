// ============================================================================
// irp_fault_pkg.sv
// Fault injection controls read by the macro models
// ============================================================================

package irp_fault_pkg;

  // Buffer macros: XOR mask for the next write of macro m, cleared once used
  logic [8:0][63:0] buf_write_flip = '0;

  // Table copies: XOR mask for the next read of copy c, cleared once used
  logic [3:0][127:0] rt_read_flip = '0;

endpackage
