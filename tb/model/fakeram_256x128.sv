// ============================================================================
// fakeram_256x128.sv
// Simulation model of the 256x128 single-port RAM macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import irp_fault_pkg::*;

  logic [127:0] mem [256];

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

  // One access per edge: a write returns X, an idle edge holds the output
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out <= mem[addr_in] ^ rt_read_flip[index];
        rt_read_flip[index] <= '0;
      end
    end
  end

endmodule
