// ============================================================================
// irp.sv
// Mistle-IRP adaptive-routing input port, top level
// ============================================================================

module irp
  import irp_pkg::*;
#(
  parameter int N_INT = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lnk_valid_i,
  input  logic [511:0] lnk_flit_i,
  input  logic [15:0]  lnk_side_i,
  output logic [7:0]   lnk_crd_o,
  output logic         lnk_rdy_o,
  input  logic [767:0] est_i,
  output logic         sa_req_valid_o,
  output logic [5:0]   sa_req_port_o,
  output logic [2:0]   sa_req_vc_o,
  output logic [2:0]   sa_req_ivc_o,
  output logic         sa_req_head_o,
  output logic         sa_req_tail_o,
  output logic         sa_req_rpt_o,
  input  logic         sa_gnt_i,
  output logic         xb_valid_o,
  output logic [511:0] xb_flit_o,
  output logic [15:0]  xb_side_o,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel_i,
  input  logic         apb_penable_i,
  input  logic         apb_pwrite_i,
  input  logic [11:0]  apb_paddr_i,
  input  logic [31:0]  apb_pwdata_i,
  output logic [31:0]  apb_prdata_o,
  output logic         apb_pready_o,
  output logic         apb_pslverr_o,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_early_n;
  logic rst_core_n;
  logic rst_apb_pclk_n;
  logic rst_apb_clk_n;
  logic rst_both_n;

  // Requests stop on the early output, two cycles before the core reset
  irp_rst_sync #(.DELAY(2)) u_rst_core (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_early (rst_early_n),
    .rst_n_out   (rst_core_n)
  );

  irp_rst_sync #(.DELAY(0)) u_rst_apb_pclk (
    .clk         (pclk),
    .rst_n_in    (presetn),
    .scan_mode   (scan_mode),
    .rst_n_early (),
    .rst_n_out   (rst_apb_pclk_n)
  );

  irp_rst_sync #(.DELAY(0)) u_rst_apb_clk (
    .clk         (clk),
    .rst_n_in    (presetn),
    .scan_mode   (scan_mode),
    .rst_n_early (),
    .rst_n_out   (rst_apb_clk_n)
  );

  // Open-packet records and a pending table write clear only when both pins
  // were low at the same clk edge. Each level comes from its own two-stage
  // synchronizer, with no delay stage, so pins that never overlap never
  // clear them. In scan mode both levels follow their pins.
  assign rst_both_n = rst_early_n || rst_apb_clk_n;

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  logic               reg_req;
  logic               reg_write;
  logic [11:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_err;

  logic               cfg_enable;
  logic               cfg_adaptive;
  logic               cfg_terminal;
  logic [8:0]         cfg_own;
  logic [9:0]         cfg_count;
  logic [5:0]         cfg_err_port;
  logic [7:0][7:0]    cfg_credit;
  logic [N_INT-1:0]   seed_load;
  logic [15:0]        seed_value;
  logic               tbl_start;
  logic [7:0]         tbl_index;
  logic [127:0]       tbl_data;
  logic               tbl_busy;

  logic               ev_flit_in;
  logic               ev_flit_out;
  logic               ev_head_out;
  logic               ev_nonmin;
  logic               ev_ecc_corr;
  logic               ev_ecc_uncorr;
  logic [1:0]         ev_parity_dest;
  logic [N_INT-1:0]   ev_parity_inter;
  logic               ev_drop;
  logic               ev_hop_err;
  logic [1:0]         ev_no_route;
  logic               ev_discard;

  irp_apb u_apb (
    .pclk      (pclk),
    .prst_n    (rst_apb_pclk_n),
    .psel      (apb_psel_i),
    .penable   (apb_penable_i),
    .pwrite    (apb_pwrite_i),
    .paddr     (apb_paddr_i),
    .pwdata    (apb_pwdata_i),
    .prdata    (apb_prdata_o),
    .pready    (apb_pready_o),
    .pslverr   (apb_pslverr_o),
    .clk       (clk),
    .rst_n     (rst_core_n),
    .apb_rst_n (rst_apb_clk_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  irp_regs #(.N_INT(N_INT)) u_regs (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_both_n    (rst_both_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .cfg_enable    (cfg_enable),
    .cfg_adaptive  (cfg_adaptive),
    .cfg_terminal  (cfg_terminal),
    .cfg_own       (cfg_own),
    .cfg_count     (cfg_count),
    .cfg_err_port  (cfg_err_port),
    .cfg_credit    (cfg_credit),
    .seed_load     (seed_load),
    .seed_value    (seed_value),
    .tbl_start     (tbl_start),
    .tbl_index     (tbl_index),
    .tbl_data      (tbl_data),
    .tbl_busy      (tbl_busy),
    .link_ready    (lnk_rdy_o),
    .ev_flit_in    (ev_flit_in),
    .ev_flit_out   (ev_flit_out),
    .ev_head_out   (ev_head_out),
    .ev_nonmin     (ev_nonmin),
    .ev_ecc_corr   (ev_ecc_corr),
    .ev_ecc_uncorr (ev_ecc_uncorr),
    .ev_parity     ({ev_parity_inter, ev_parity_dest}),
    .ev_drop       (ev_drop),
    .ev_hop_err    (ev_hop_err),
    .ev_no_route   (ev_no_route),
    .ev_discard    (ev_discard)
  );

  // ==========================================================================
  // Link receive
  // ==========================================================================

  logic              hold_ready;
  logic              free_valid;
  logic [2:0]        free_vc;

  logic              ir_store;
  logic [FLIT_W-1:0] ir_flit;
  logic [2:0]        ir_vc;
  logic              ir_head;
  logic              ir_tail;
  logic              ir_poison;
  logic              ir_phase;
  logic              ir_eject;
  logic [8:0]        ir_target;
  logic [8:0]        ir_dest;
  logic [5:0]        ir_dest_port;

  irp_link_rx u_link_rx (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rst_early_n  (rst_early_n),
    .scan_en      (scan_en),
    .lnk_valid_i  (lnk_valid_i),
    .lnk_flit_i   (lnk_flit_i),
    .lnk_side_i   (lnk_side_i),
    .lnk_crd_o    (lnk_crd_o),
    .lnk_rdy_o    (lnk_rdy_o),
    .cfg_enable   (cfg_enable),
    .cfg_terminal (cfg_terminal),
    .cfg_own      (cfg_own),
    .cfg_credit   (cfg_credit),
    .hold_ready   (hold_ready),
    .free_valid   (free_valid),
    .free_vc      (free_vc),
    .ir_store     (ir_store),
    .ir_flit      (ir_flit),
    .ir_vc        (ir_vc),
    .ir_head      (ir_head),
    .ir_tail      (ir_tail),
    .ir_poison    (ir_poison),
    .ir_phase     (ir_phase),
    .ir_eject     (ir_eject),
    .ir_target    (ir_target),
    .ir_dest      (ir_dest),
    .ir_dest_port (ir_dest_port),
    .ev_flit_in   (ev_flit_in),
    .ev_drop      (ev_drop),
    .ev_discard   (ev_discard)
  );

  // ==========================================================================
  // Route table
  // ==========================================================================

  logic               store_bypass;
  logic [SLOT_W-1:0]  store_slot;
  logic               result_expected;
  logic               result_valid;
  logic [SLOT_W-1:0]  result_slot;
  route_t             result_route;
  logic               result_parity_ok;
  logic [1:0]         result_kind_ok;
  logic [1:0]         result_kind_failed;
  inter_t [N_INT-1:0] inter;

  irp_rt #(.N_INT(N_INT)) u_rt (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_both_n         (rst_both_n),
    .cfg_own            (cfg_own),
    .cfg_count          (cfg_count),
    .seed_load          (seed_load),
    .seed_value         (seed_value),
    .tbl_start          (tbl_start),
    .tbl_index          (tbl_index),
    .tbl_data           (tbl_data),
    .tbl_busy           (tbl_busy),
    .lookup_valid       (ir_store && ir_head),
    .lookup_eject       (ir_eject),
    .lookup_target      (ir_target),
    .lookup_dest        (ir_dest),
    .lookup_dest_port   (ir_dest_port),
    .lookup_slot        (store_slot),
    .result_expected    (result_expected),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_route       (result_route),
    .result_parity_ok   (result_parity_ok),
    .result_kind_ok     (result_kind_ok),
    .result_kind_failed (result_kind_failed),
    .inter              (inter),
    .ev_parity_dest     (ev_parity_dest),
    .ev_no_route        (ev_no_route)
  );

  // ==========================================================================
  // Lists
  // ==========================================================================

  meta_t                      store_meta;
  logic [VCS-1:0]             pick_valid;
  logic [VCS-1:0][SLOT_W-1:0] pick_slot;
  meta_t [VCS-1:0]            pick_meta;
  logic [VCS-1:0]             pick_onehot;
  logic [2:0]                 pick_vc;
  logic                       evaluated_valid;
  logic [SLOT_W-1:0]          evaluated_slot;
  logic                       present_valid;
  logic [SLOT_W-1:0]          present_slot;
  logic                       grant_valid;
  logic [2:0]                 grant_vc;
  logic [SLOT_W-1:0]          grant_slot;
  logic                       rewind_valid;
  logic [2:0]                 rewind_vc;
  logic                       rewind_next_valid;
  logic [2:0]                 rewind_next_vc;
  logic                       sent_valid;
  logic [VCS-1:0]             open_valid;
  logic [VCS-1:0][5:0]        open_port;
  logic [VCS-1:0][2:0]        open_out_vc;
  request_t                   answer;

  always_comb begin
    store_meta            = '0;
    store_meta.head       = ir_head;
    store_meta.tail       = ir_tail;
    store_meta.poison     = ir_poison;
    store_meta.phase      = ir_phase;
    store_meta.route.kind = ir_head ? KIND_PENDING : KIND_TABLE;
    store_meta.route.dest = ir_dest;
  end

  irp_list u_list (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_both_n         (rst_both_n),
    .store_valid        (ir_store),
    .store_vc           (ir_vc),
    .store_bypass       (store_bypass),
    .store_meta         (store_meta),
    .store_slot         (store_slot),
    .result_expected    (result_expected),
    .result_slot        (result_slot),
    .result_route       (result_route),
    .result_parity_ok   (result_parity_ok),
    .result_kind_ok     (result_kind_ok),
    .result_kind_failed (result_kind_failed),
    .pick_valid         (pick_valid),
    .pick_slot          (pick_slot),
    .pick_meta          (pick_meta),
    .pick_onehot        (pick_onehot),
    .pick_vc            (pick_vc),
    .evaluated_valid    (evaluated_valid),
    .evaluated_slot     (evaluated_slot),
    .present_valid      (present_valid),
    .present_slot       (present_slot),
    .grant_valid        (grant_valid),
    .grant_vc           (grant_vc),
    .grant_slot         (grant_slot),
    .rewind_valid       (rewind_valid),
    .rewind_vc          (rewind_vc),
    .rewind_next_valid  (rewind_next_valid),
    .rewind_next_vc     (rewind_next_vc),
    .free_valid         (free_valid),
    .free_vc            (free_vc),
    .sent_valid         (sent_valid),
    .sent_vc            (answer.vc),
    .sent_head          (answer.head),
    .sent_tail          (answer.tail),
    .sent_port          (answer.port),
    .sent_out_vc        (answer.out_vc),
    .open_valid         (open_valid),
    .open_port          (open_port),
    .open_out_vc        (open_out_vc)
  );

  // ==========================================================================
  // Estimates and scheduler
  // ==========================================================================

  logic [3:0]              steer_class;
  logic [N_INT+1:0][5:0]   steer_port;
  logic [N_INT+1:0][2:0]   steer_factor;
  logic [N_INT+1:0][7:0]   weight_q;
  logic                    read_valid;
  logic [SLOT_W-1:0]       read_slot;

  irp_est #(.N_INT(N_INT)) u_est (
    .clk          (clk),
    .est_i        (est_i),
    .steer_class  (steer_class),
    .steer_port   (steer_port),
    .steer_factor (steer_factor),
    .weight_q     (weight_q)
  );

  irp_sel #(.N_INT(N_INT)) u_sel (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rst_early_n       (rst_early_n),
    .cfg_adaptive      (cfg_adaptive),
    .cfg_terminal      (cfg_terminal),
    .cfg_err_port      (cfg_err_port),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot),
    .pick_meta         (pick_meta),
    .pick_onehot       (pick_onehot),
    .pick_vc           (pick_vc),
    .evaluated_valid   (evaluated_valid),
    .evaluated_slot    (evaluated_slot),
    .present_valid     (present_valid),
    .present_slot      (present_slot),
    .grant_valid       (grant_valid),
    .grant_vc          (grant_vc),
    .grant_slot        (grant_slot),
    .rewind_valid      (rewind_valid),
    .rewind_vc         (rewind_vc),
    .rewind_next_valid (rewind_next_valid),
    .rewind_next_vc    (rewind_next_vc),
    .result_expected   (result_expected),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_route      (result_route),
    .ir_store          (ir_store),
    .ir_vc             (ir_vc),
    .ir_head           (ir_head),
    .ir_tail           (ir_tail),
    .ir_poison         (ir_poison),
    .ir_phase          (ir_phase),
    .store_slot        (store_slot),
    .store_bypass      (store_bypass),
    .inter             (inter),
    .steer_class       (steer_class),
    .steer_port        (steer_port),
    .steer_factor      (steer_factor),
    .weight_q          (weight_q),
    .open_valid        (open_valid),
    .open_port         (open_port),
    .open_out_vc       (open_out_vc),
    .hold_ready        (hold_ready),
    .sa_req_valid_o    (sa_req_valid_o),
    .sa_req_port_o     (sa_req_port_o),
    .sa_req_vc_o       (sa_req_vc_o),
    .sa_req_ivc_o      (sa_req_ivc_o),
    .sa_req_head_o     (sa_req_head_o),
    .sa_req_tail_o     (sa_req_tail_o),
    .sa_req_rpt_o      (sa_req_rpt_o),
    .sa_gnt_i          (sa_gnt_i),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .answer            (answer),
    .ev_parity_inter   (ev_parity_inter)
  );

  // ==========================================================================
  // Buffer and crossbar
  // ==========================================================================

  logic [FLIT_W-1:0] read_flit;
  logic              read_corrected;
  logic              read_uncorrectable;

  irp_buf u_buf (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .write_valid        (ir_store),
    .write_slot         (store_slot),
    .write_flit         (ir_flit),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_flit          (read_flit),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable)
  );

  irp_xb_tx u_xb_tx (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .cfg_terminal       (cfg_terminal),
    .answer             (answer),
    .sa_gnt_i           (sa_gnt_i),
    .read_flit          (read_flit),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .xb_valid_o         (xb_valid_o),
    .xb_flit_o          (xb_flit_o),
    .xb_side_o          (xb_side_o),
    .sent_valid         (sent_valid),
    .ev_flit_out        (ev_flit_out),
    .ev_head_out        (ev_head_out),
    .ev_nonmin          (ev_nonmin),
    .ev_ecc_corr        (ev_ecc_corr),
    .ev_ecc_uncorr      (ev_ecc_uncorr),
    .ev_hop_err         (ev_hop_err)
  );

endmodule
