// ============================================================================
// irp_buf.sv
// Shared flit buffer with SEC-DED and write-through
// ============================================================================

module irp_buf
  import irp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Write, from the input register
  input  logic              write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [FLIT_W-1:0] write_flit,

  // Read, issued with the request
  input  logic              read_valid,
  input  logic [SLOT_W-1:0] read_slot,

  // Decoded flit, in the answer cycle
  output logic [FLIT_W-1:0] read_flit,
  output logic              read_corrected,
  output logic              read_uncorrectable
);

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  logic               wp_clk;
  logic               wp_valid_q;
  logic [SLOT_W-1:0]  wp_slot_q;
  logic [STORE_W-1:0] wp_data_q;
  logic [STORE_W-1:0] encoded;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      encoded[CODE_W*w +: CODE_W] = ecc_encode(write_flit[64*w +: 64]);
    end
  end

  irp_icg u_icg_wp (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (wp_clk)
  );

  always_ff @(posedge wp_clk) begin
    wp_slot_q <= write_slot;
    wp_data_q <= encoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp_valid_q <= 1'b0;
    end else begin
      wp_valid_q <= write_valid;
    end
  end

  // ==========================================================================
  // Write-through
  // ==========================================================================

  // A read of the slot being written on the same edge returns no data from
  // the macro, so the read is suppressed and the word is taken from the write
  // pipeline into its own register instead.
  logic               hazard;
  logic               wt_clk;
  logic               through_q;
  logic [STORE_W-1:0] wt_data_q;

  assign hazard = read_valid && wp_valid_q && (read_slot == wp_slot_q);

  irp_icg u_icg_wt (
    .clk         (clk),
    .enable      (hazard),
    .test_enable (scan_en),
    .gated_clk   (wt_clk)
  );

  always_ff @(posedge wt_clk) begin
    wt_data_q <= wp_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      through_q <= 1'b0;
    end else begin
      through_q <= hazard;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [STORE_W-1:0] sram_data;

  irp_sram_buf u_sram (
    .clk          (clk),
    .read_enable  (read_valid && !hazard),
    .read_slot    (read_slot),
    .read_data    (sram_data),
    .write_enable (wp_valid_q),
    .write_slot   (wp_slot_q),
    .write_data   (wp_data_q)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [STORE_W-1:0] stored;
  logic [WORDS-1:0]   single;
  logic [WORDS-1:0]   double;

  assign stored = through_q ? wt_data_q : sram_data;

  // The write-through word comes straight from the encoder and never holds
  // an error, so the flags are decoded from the macro word alone. This keeps
  // through_q, with its wide fanout, at the last gate of the flags.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      read_flit[64*w +: 64] = ecc_data(stored[CODE_W*w +: CODE_W]);
      single[w]             = ecc_single(sram_data[CODE_W*w +: CODE_W]);
      double[w]             = ecc_double(sram_data[CODE_W*w +: CODE_W]);
    end
  end

  assign read_uncorrectable = !through_q && (|double);
  assign read_corrected     = !through_q && (|single) && !(|double);

endmodule
