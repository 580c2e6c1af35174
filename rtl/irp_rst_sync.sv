// ============================================================================
// irp_rst_sync.sv
// Reset synchronizer with delayed copy and scan bypass
// ============================================================================

module irp_rst_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  logic synchronized;
  logic delayed;

  // Assertion is synchronous as well, because the scan library has no flop
  // with an asynchronous reset. The clock must run while the pin is low.
  irp_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synchronized)
  );

  // Delay chain
  if (DELAY == 0) begin : g_direct
    assign delayed = synchronized;
  end else begin : g_delay
    logic [DELAY-1:0] stages;

    always_ff @(posedge clk) begin
      stages[0] <= synchronized;
      for (int i = 1; i < DELAY; i++) begin
        stages[i] <= stages[i-1];
      end
    end

    assign delayed = stages[DELAY-1];
  end

  // Scan bypass
  assign rst_n_early = scan_mode ? rst_n_in : synchronized;
  assign rst_n_out   = scan_mode ? rst_n_in : delayed;

endmodule
