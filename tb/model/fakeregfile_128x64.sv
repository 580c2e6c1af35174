// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 1R1W register file macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import irp_fault_pkg::*;

  logic [63:0] mem [128];

  // Macro number from the last generate index in the instance path
  int index;

  initial begin
    string path;
    int    open;
    path  = $sformatf("%m");
    open  = -1;
    index = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        open = i;
      end
    end
    if (open >= 0) begin
      for (int i = open + 1; i < path.len() && path[i] != "]"; i++) begin
        index = index * 10 + (path[i] - "0");
      end
    end
  end

  // Write port, masked by bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in)
                     | ((wdata_in ^ buf_write_flip[index]) & wmask_in);
      buf_write_flip[index] <= '0;
    end
  end

  // Read port
  // A read of the address being written in the same edge returns X, so the
  // design must not depend on it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
