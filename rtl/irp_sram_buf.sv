// ============================================================================
// irp_sram_buf.sv
// Nine 128x64 register files forming the flit buffer
// ============================================================================

module irp_sram_buf
  import irp_pkg::*;
(
  input  logic               clk,
  input  logic               read_enable,
  input  logic [SLOT_W-1:0]  read_slot,
  output logic [STORE_W-1:0] read_data,
  input  logic               write_enable,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [STORE_W-1:0] write_data
);

  // Macro m holds slot bits [64m+63:64m]
  for (genvar m = 0; m < 9; m++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_slot),
      .rdata_out (read_data[64*m +: 64]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_slot),
      .wdata_in  (write_data[64*m +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
