// ============================================================================
// icg_cell.sv
// Behavioural clock gate for Verilator benches
// ============================================================================

// The kit's cell model drives its latch through specify-block delays that
// are not built for a two-state simulation, so the random-start bench uses
// this one.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
