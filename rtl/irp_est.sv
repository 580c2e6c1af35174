// ============================================================================
// irp_est.sv
// Estimate register, candidate selectors and hop weighting
// ============================================================================

module irp_est #(
  parameter int N_INT = 2
) (
  input  logic                        clk,
  input  logic [767:0]                est_i,

  // Steering, from the scheduler
  input  logic [3:0]                  steer_class,
  input  logic [N_INT+1:0][5:0]       steer_port,
  input  logic [N_INT+1:0][2:0]       steer_factor,

  // Weighted register
  output logic [N_INT+1:0][7:0]       weight_q
);

  localparam int CANDIDATES = N_INT + 2;

  logic [767:0] est_q;

  always_ff @(posedge clk) begin
    est_q <= est_i;
  end

  // Class select, shared by the candidates
  logic [63:0][5:0] est_class;

  // Each of the four equal copies of the class bit selects a quarter of the
  // ports, to split the 384 mux selects that one register drove.
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      est_class[p] = steer_class[p / 16] ? est_q[12*p + 6 +: 6] : est_q[12*p +: 6];
    end
  end

  // Selection and weighting
  logic [CANDIDATES-1:0][5:0] selected;
  logic [CANDIDATES-1:0][7:0] weight;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      selected[c] = est_class[steer_port[c]];
      weight[c]   = 8'(selected[c]) * 8'(steer_factor[c]);
    end
  end

  always_ff @(posedge clk) begin
    weight_q <= weight;
  end

endmodule
