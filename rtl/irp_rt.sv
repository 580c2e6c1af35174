// ============================================================================
// irp_rt.sv
// Replicated route table, lookups and intermediate generators
// ============================================================================

module irp_rt
  import irp_pkg::*;
#(
  parameter int N_INT = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_both_n,

  // Configuration
  input  logic [8:0]             cfg_own,
  input  logic [9:0]             cfg_count,
  input  logic [N_INT-1:0]       seed_load,
  input  logic [15:0]            seed_value,

  // Table write
  input  logic                   tbl_start,
  input  logic [7:0]             tbl_index,
  input  logic [127:0]           tbl_data,
  output logic                   tbl_busy,

  // Destination lookup, cycle 1
  input  logic                   lookup_valid,
  input  logic                   lookup_eject,
  input  logic [8:0]             lookup_target,
  input  logic [8:0]             lookup_dest,
  input  logic [5:0]             lookup_dest_port,
  input  logic [SLOT_W-1:0]      lookup_slot,

  // Route result, stored at the next edge
  output logic                   result_expected,
  output logic                   result_valid,
  output logic [SLOT_W-1:0]      result_slot,
  output route_t                 result_route,

  // Route kind for each outcome of the table parity, which settles last
  output logic                   result_parity_ok,
  output logic [1:0]             result_kind_ok,
  output logic [1:0]             result_kind_failed,

  // Latest intermediate reads
  output inter_t [N_INT-1:0]     inter,

  output logic [1:0]             ev_parity_dest,
  output logic [1:0]             ev_no_route
);

  localparam int COPIES = N_INT + 1;

  // ==========================================================================
  // Table copies
  // ==========================================================================

  logic [COPIES-1:0]        copy_enable;
  logic [COPIES-1:0]        copy_write;
  logic [COPIES-1:0][7:0]   copy_address;
  logic [COPIES-1:0][127:0] copy_data;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    irp_sram_rt u_copy (
      .clk        (clk),
      .enable     (copy_enable[c]),
      .write      (copy_write[c]),
      .address    (copy_address[c]),
      .write_data (tbl_data),
      .read_data  (copy_data[c])
    );
  end

  // ==========================================================================
  // Intermediate generators
  // ==========================================================================

  logic [N_INT-1:0][15:0] lfsr_q;

  for (genvar i = 0; i < N_INT; i++) begin : g_lfsr
    localparam logic [15:0] RESET_SEED = (i == 0) ? 16'hACE1
                                       : (i == 1) ? 16'h5EED
                                       : 16'hBEEF;
    logic [15:0] state;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= RESET_SEED;
      end else if (seed_load[i]) begin
        state <= seed_value;
      end else begin
        state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end

    assign lfsr_q[i] = state;
  end

  // ==========================================================================
  // Destination check
  // ==========================================================================

  logic              s2_valid_q;
  logic              s2_eject_q;
  logic [1:0]        s2_copy_q;
  logic [8:0]        s2_target_q;
  logic [8:0]        s2_dest_q;
  logic [5:0]        s2_dest_port_q;
  logic [SLOT_W-1:0] s2_slot_q;

  logic [127:0]      s2_word;
  logic [63:0]       s2_entry;
  logic              s2_parity_ok;
  logic              retry_now;
  logic              first_valid;
  route_t            first_route;

  // Parity of each half of each copy is taken at once, so only a select
  // follows the macro output on the way to the retry decision.
  localparam int DEST_COPIES = (N_INT >= 2) ? 3 : 2;

  logic [5:0] half_parity_ok;

  for (genvar c = 0; c < 3; c++) begin : g_half_parity
    if (c < DEST_COPIES) begin : g_used
      assign half_parity_ok[2*c]   = entry_parity_ok(copy_data[c][63:0]);
      assign half_parity_ok[2*c+1] = entry_parity_ok(copy_data[c][127:64]);
    end else begin : g_unused
      assign half_parity_ok[2*c+1:2*c] = 2'b11;
    end
  end

  assign s2_word      = copy_data[s2_copy_q];
  assign s2_entry     = s2_target_q[0] ? s2_word[127:64] : s2_word[63:0];
  assign s2_parity_ok = half_parity_ok[{s2_copy_q, s2_target_q[0]}];
  assign retry_now    = s2_valid_q && !s2_eject_q && !s2_parity_ok;
  assign first_valid  = s2_valid_q && (s2_eject_q || s2_parity_ok);

  always_comb begin
    first_route.dest    = s2_dest_q;
    first_route.hops    = s2_entry[25:24];
    first_route.p1_next = s2_entry[23:18];
    first_route.p1_port = s2_entry[17:12];
    first_route.p0_next = s2_entry[11:6];
    first_route.p0_port = s2_entry[5:0];
    if (s2_eject_q) begin
      first_route.kind    = KIND_EJECT;
      first_route.hops    = 2'd0;
      first_route.p0_port = s2_dest_port_q;
    end else if (hops_ok(s2_entry[25:24])) begin
      first_route.kind = KIND_TABLE;
    end else begin
      first_route.kind = KIND_ERROR;
    end
  end

  // ==========================================================================
  // Retry check
  // ==========================================================================

  logic              s3_valid_q;
  logic              s3_half_q;
  logic [8:0]        s3_dest_q;
  logic [SLOT_W-1:0] s3_slot_q;

  logic [63:0]       s3_entry;
  logic              s3_parity_ok;
  route_t            retry_route;

  assign s3_entry     = s3_half_q ? copy_data[1][127:64] : copy_data[1][63:0];
  assign s3_parity_ok = entry_parity_ok(s3_entry);

  always_comb begin
    retry_route.dest    = s3_dest_q;
    retry_route.hops    = s3_entry[25:24];
    retry_route.p1_next = s3_entry[23:18];
    retry_route.p1_port = s3_entry[17:12];
    retry_route.p0_next = s3_entry[11:6];
    retry_route.p0_port = s3_entry[5:0];
    if (s3_parity_ok && hops_ok(s3_entry[25:24])) begin
      retry_route.kind = KIND_TABLE;
    end else begin
      retry_route.kind = KIND_ERROR;
    end
  end

  // ==========================================================================
  // Result order
  // ==========================================================================

  // A retried head finishes in the same cycle as the next head's first read.
  // The younger result waits one cycle in the skid register, and the stream
  // stays one cycle late until a gap. A retry never meets a full skid,
  // because the failed read left no result in the cycle before.
  logic              skid_valid_q;
  logic [SLOT_W-1:0] skid_slot_q;
  route_t            skid_route_q;
  logic              older_valid;

  assign older_valid     = skid_valid_q || s3_valid_q;
  assign result_valid    = older_valid || first_valid;
  assign result_expected = older_valid || s2_valid_q;

  always_comb begin
    if (skid_valid_q) begin
      result_slot  = skid_slot_q;
      result_route = skid_route_q;
    end else if (s3_valid_q) begin
      result_slot  = s3_slot_q;
      result_route = retry_route;
    end else begin
      result_slot  = s2_slot_q;
      result_route = first_route;
    end
  end

  // The list takes the kind from these three, so that the parity trees on
  // the macro outputs meet only the last multiplexer of each register.
  always_comb begin
    if (skid_valid_q) begin
      result_parity_ok = 1'b1;
      result_kind_ok   = skid_route_q.kind;
    end else if (s3_valid_q) begin
      result_parity_ok = s3_parity_ok;
      result_kind_ok   = hops_ok(s3_entry[25:24]) ? KIND_TABLE : KIND_ERROR;
    end else begin
      result_parity_ok = s2_eject_q || s2_parity_ok;
      result_kind_ok   = s2_eject_q ? KIND_EJECT
                       : hops_ok(s2_entry[25:24]) ? KIND_TABLE : KIND_ERROR;
    end
  end

  assign result_kind_failed = older_valid ? KIND_ERROR : KIND_PENDING;

  // Assertions wait for a first reset, because registers that start at
  // random values may break them before any reset has acted. The flag has
  // no load in synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(skid_valid_q && s3_valid_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= older_valid && first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (older_valid && first_valid) begin
      skid_slot_q  <= s2_slot_q;
      skid_route_q <= first_route;
    end
  end

  // ==========================================================================
  // Copy slots
  // ==========================================================================

  // Copies 1 and up are written in place of an intermediate read, copy 1
  // giving way to a retry. Copy 0 is written last, while the destination read
  // goes to copy 1, or to copy 2 when a retry holds copy 1. With a single
  // generator there is no copy 2, and the copy 0 write waits instead.
  logic [COPIES-1:0] pending_q;
  logic              need_dest;
  logic              redirect;
  logic              redirect_near;
  logic              redirect_far;
  logic [N_INT-1:0]  inter_issue;
  logic [N_INT-1:0][7:0] random_address;

  always_comb begin
    for (int i = 0; i < N_INT; i++) begin
      random_address[i] = 8'(lfsr_q[i] >> 1);
    end
  end

  assign need_dest = lookup_valid && !lookup_eject;
  assign tbl_busy  = |pending_q;

  always_comb begin
    copy_write[0] = pending_q[0] && !(|pending_q[COPIES-1:1])
                 && ((N_INT >= 2) || !(retry_now && need_dest));
    copy_write[1] = pending_q[1] && !retry_now;
    for (int c = 2; c < COPIES; c++) begin
      copy_write[c] = pending_q[c];
    end
  end

  assign redirect      = need_dest && copy_write[0];
  assign redirect_near = redirect && !retry_now;
  assign redirect_far  = redirect && retry_now;

  always_comb begin
    copy_enable[0]  = copy_write[0] || need_dest;
    copy_address[0] = copy_write[0] ? tbl_index : lookup_target[8:1];

    copy_enable[1] = 1'b1;
    inter_issue    = '0;
    if (copy_write[1]) begin
      copy_address[1] = tbl_index;
    end else if (retry_now) begin
      copy_address[1] = s2_target_q[8:1];
    end else if (redirect_near) begin
      copy_address[1] = lookup_target[8:1];
    end else begin
      copy_address[1] = random_address[0];
      inter_issue[0]  = 1'b1;
    end

    for (int c = 2; c < COPIES; c++) begin
      copy_enable[c] = 1'b1;
      if (copy_write[c]) begin
        copy_address[c] = tbl_index;
      end else if ((c == 2) && redirect_far) begin
        copy_address[c] = lookup_target[8:1];
      end else begin
        copy_address[c]  = random_address[c-1];
        inter_issue[c-1] = 1'b1;
      end
    end
  end

  // A write whose reply has been given finishes through a core reset alone,
  // in which no lookup or retry takes a copy.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      pending_q <= '0;
    end else if (tbl_start) begin
      pending_q <= '1;
    end else begin
      pending_q <= pending_q & ~copy_write;
    end
  end

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= lookup_valid;
      s3_valid_q <= retry_now;
    end
  end

  always_ff @(posedge clk) begin
    s2_eject_q     <= lookup_eject;
    s2_copy_q      <= redirect_far ? 2'd2 : {1'b0, redirect_near};
    s2_target_q    <= lookup_target;
    s2_dest_q      <= lookup_dest;
    s2_dest_port_q <= lookup_dest_port;
    s2_slot_q      <= lookup_slot;
    s3_half_q      <= s2_target_q[0];
    s3_dest_q      <= s2_dest_q;
    s3_slot_q      <= s2_slot_q;
  end

  // ==========================================================================
  // Intermediate reads
  // ==========================================================================

  for (genvar i = 0; i < N_INT; i++) begin : g_inter
    logic        issued;
    logic [8:0]  switch_id;
    logic [63:0] entry;
    logic        parity_ok;
    logic        in_range;
    inter_t      latest;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued <= 1'b0;
      end else begin
        issued <= inter_issue[i];
      end
    end

    always_ff @(posedge clk) begin
      switch_id <= lfsr_q[i][8:0];
    end

    assign entry     = switch_id[0] ? copy_data[i+1][127:64] : copy_data[i+1][63:0];
    assign parity_ok = entry_parity_ok(entry);
    assign in_range  = ({1'b0, switch_id} < cfg_count) && (switch_id != cfg_own);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        latest <= '0;
      end else if (issued) begin
        latest.usable     <= parity_ok && in_range && hops_ok(entry[25:24]);
        latest.parity_err <= !parity_ok;
        latest.switch_id  <= switch_id;
        latest.hops       <= entry[25:24];
        latest.next       <= entry[11:6];
        latest.port       <= entry[5:0];
      end
    end

    assign inter[i] = latest;
  end

  // ==========================================================================
  // Parity events
  // ==========================================================================

  // A retry and the next head's first read can both fail in one cycle, so
  // each has its own event bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_parity_dest <= 2'd0;
    end else begin
      ev_parity_dest <= {s3_valid_q && !s3_parity_ok, retry_now};
    end
  end

  // ==========================================================================
  // Missing routes
  // ==========================================================================

  // A retry and the next head's first read can both find HOPS 0 or 3 in one
  // cycle, so each has its own event bit.
  logic first_no_route;
  logic retry_no_route;

  assign first_no_route = s2_valid_q && !s2_eject_q && s2_parity_ok && !hops_ok(s2_entry[25:24]);
  assign retry_no_route = s3_valid_q && s3_parity_ok && !hops_ok(s3_entry[25:24]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_no_route <= 2'd0;
    end else begin
      ev_no_route <= {retry_no_route, first_no_route};
    end
  end

endmodule
