// ============================================================================
// irp_link_rx.sv
// Input register, credit check and head decode
// ============================================================================

module irp_link_rx
  import irp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_early_n,
  input  logic                scan_en,

  // Link
  input  logic                lnk_valid_i,
  input  logic [FLIT_W-1:0]   lnk_flit_i,
  input  logic [SIDE_W-1:0]   lnk_side_i,
  output logic [VCS-1:0]      lnk_crd_o,
  output logic                lnk_rdy_o,

  // Configuration
  input  logic                cfg_enable,
  input  logic                cfg_terminal,
  input  logic [8:0]          cfg_own,
  input  logic [7:0][7:0]     cfg_credit,
  input  logic                hold_ready,

  // Freed slots
  input  logic                free_valid,
  input  logic [2:0]          free_vc,

  // Stored flit, cycle 1
  output logic                ir_store,
  output logic [FLIT_W-1:0]   ir_flit,
  output logic [2:0]          ir_vc,
  output logic                ir_head,
  output logic                ir_tail,
  output logic                ir_poison,
  output logic                ir_phase,
  output logic                ir_eject,
  output logic [8:0]          ir_target,
  output logic [8:0]          ir_dest,
  output logic [5:0]          ir_dest_port,

  // Events
  output logic                ev_flit_in,
  output logic                ev_drop,
  output logic                ev_discard
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic              ready_q;
  logic              transfer;
  logic              ir_clk;
  logic              ir_valid_q;
  logic [FLIT_W-1:0] ir_flit_q;
  logic [5:0]        ir_side_q;

  assign transfer  = lnk_valid_i && ready_q;
  assign lnk_rdy_o = ready_q;

  irp_icg u_icg_ir (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  // Head decode, taken from the link pins so that the table address leaves
  // a register. The phase flips at the intermediate, and a terminal-facing
  // port routes to DEST.
  logic [8:0] link_dest;
  logic [8:0] link_inter;
  logic       link_phase;
  logic       link_resolved;
  logic [8:0] link_target;
  logic       ir_phase_q;
  logic       ir_eject_q;
  logic [8:0] ir_target_q;

  assign link_dest     = lnk_flit_i[8:0];
  assign link_inter    = lnk_flit_i[23:15];
  assign link_phase    = lnk_flit_i[24];
  assign link_resolved = cfg_terminal || link_phase || (link_inter == cfg_own);
  assign link_target   = link_resolved ? link_dest : link_inter;

  always_ff @(posedge ir_clk) begin
    ir_flit_q   <= lnk_flit_i;
    ir_side_q   <= {lnk_side_i[6:4], lnk_side_i[2:0]};
    ir_phase_q  <= link_resolved;
    ir_target_q <= link_target;
    ir_eject_q  <= link_target == cfg_own;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid_q <= 1'b0;
    end else begin
      ir_valid_q <= transfer;
    end
  end

  // ==========================================================================
  // Credit check and open packets
  // ==========================================================================

  logic [VCS-1:0][7:0] given_q;
  logic [VCS-1:0]      crd_sampled_q;
  logic [VCS-1:0][7:0] occupied_q;
  logic [VCS-1:0]      open_q;
  logic [VCS-1:0]      credit_d;
  logic                ready_d;
  logic                has_credit;
  logic                accepted;
  logic                discard;
  logic                empty;

  assign ir_vc      = ir_side_q[2:0];

  // A credit on lnk_crd_o in cycle c is held by the partner from cycle c+1,
  // and a flit sent on it is checked here in cycle c+2. given_q counts a
  // credit from the edge that drives it, so the credits of the flit's own
  // cycle and of the next one are still on their way and do not count.
  assign has_credit = given_q[ir_vc] > 8'(lnk_crd_o[ir_vc]) + 8'(crd_sampled_q[ir_vc]);
  assign accepted   = ir_valid_q && has_credit;
  assign discard    = accepted && !ir_head && !open_q[ir_vc];
  assign ir_store   = accepted && (ir_head || open_q[ir_vc]);

  // The link comes up only with every slot free, so the partner is given
  // exactly the partition even when it changed while ENABLE was 0.
  assign empty   = (occupied_q == '0) && !ir_valid_q;
  assign ready_d = cfg_enable && !hold_ready && rst_early_n && (ready_q || empty);

  // Credit return
  // Given plus occupied drops by one for a discarded flit, so its credit goes
  // back at once. An accepted and stored flit leaves the sum unchanged.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_d[v] = ready_q && ready_d
                 && ({1'b0, given_q[v]} + {1'b0, occupied_q[v]} < {1'b0, cfg_credit[v]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      lnk_crd_o     <= '0;
      crd_sampled_q <= '0;
      given_q       <= '0;
      occupied_q <= '0;
      open_q     <= '0;
      ev_flit_in <= 1'b0;
      ev_drop    <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      ready_q    <= ready_d;
      ev_flit_in <= ir_store;
      ev_drop    <= ir_valid_q && !has_credit;
      ev_discard <= discard;
      lnk_crd_o     <= credit_d;
      crd_sampled_q <= lnk_crd_o;

      // The counts clear a cycle after the link goes down, so that a flit
      // transferred in the last ready cycle still finds its credit.
      for (int v = 0; v < VCS; v++) begin
        if (!ready_q) begin
          given_q[v] <= 8'd0;
        end else begin
          given_q[v] <= given_q[v]
                     - 8'(accepted && (ir_vc == 3'(v)))
                     + 8'(credit_d[v]);
        end
        occupied_q[v] <= occupied_q[v]
                       + 8'(ir_store && (ir_vc == 3'(v)))
                       - 8'(free_valid && (free_vc == 3'(v)));
      end

      // A dropped flit leaves the record as it was
      if (accepted && ir_head) begin
        open_q[ir_vc] <= !ir_tail;
      end else if (accepted && ir_tail) begin
        open_q[ir_vc] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Head fields
  // ==========================================================================

  assign ir_flit      = ir_flit_q;
  assign ir_head      = ir_side_q[3];
  assign ir_tail      = ir_side_q[4];
  assign ir_poison    = ir_side_q[5];
  assign ir_dest      = ir_flit_q[8:0];
  assign ir_dest_port = ir_flit_q[14:9];
  assign ir_phase     = ir_phase_q;
  assign ir_target    = ir_target_q;
  assign ir_eject     = ir_eject_q;

endmodule
