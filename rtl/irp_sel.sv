// ============================================================================
// irp_sel.sv
// Request scheduler, adaptive choice and allocator interface
// ============================================================================

module irp_sel
  import irp_pkg::*;
#(
  parameter int N_INT = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_early_n,

  // Configuration
  input  logic                         cfg_adaptive,
  input  logic                         cfg_terminal,
  input  logic [5:0]                   cfg_err_port,

  // Next flit to pick, per VC
  input  logic [VCS-1:0]               pick_valid,
  input  logic [VCS-1:0][SLOT_W-1:0]   pick_slot,
  input  meta_t [VCS-1:0]              pick_meta,
  output logic [VCS-1:0]               pick_onehot,
  output logic [2:0]                   pick_vc,
  output logic                         evaluated_valid,
  output logic [SLOT_W-1:0]            evaluated_slot,
  output logic                         present_valid,
  output logic [SLOT_W-1:0]            present_slot,

  // Answers to the lists
  output logic                         grant_valid,
  output logic [2:0]                   grant_vc,
  output logic [SLOT_W-1:0]            grant_slot,
  output logic                         rewind_valid,
  output logic [2:0]                   rewind_vc,
  output logic                         rewind_next_valid,
  output logic [2:0]                   rewind_next_vc,

  // Route result of this cycle
  input  logic                         result_expected,
  input  logic                         result_valid,
  input  logic [SLOT_W-1:0]            result_slot,
  input  route_t                       result_route,

  // Write-through bypass, cycle 1
  input  logic                         ir_store,
  input  logic [2:0]                   ir_vc,
  input  logic                         ir_head,
  input  logic                         ir_tail,
  input  logic                         ir_poison,
  input  logic                         ir_phase,
  input  logic [SLOT_W-1:0]            store_slot,
  output logic                         store_bypass,

  // Intermediates and estimates
  input  inter_t [N_INT-1:0]           inter,
  output logic [3:0]                   steer_class,
  output logic [N_INT+1:0][5:0]        steer_port,
  output logic [N_INT+1:0][2:0]        steer_factor,
  input  logic [N_INT+1:0][7:0]        weight_q,

  // Open-packet records
  input  logic [VCS-1:0]               open_valid,
  input  logic [VCS-1:0][5:0]          open_port,
  input  logic [VCS-1:0][2:0]          open_out_vc,
  output logic                         hold_ready,

  // Switch allocator
  output logic                         sa_req_valid_o,
  output logic [5:0]                   sa_req_port_o,
  output logic [2:0]                   sa_req_vc_o,
  output logic [2:0]                   sa_req_ivc_o,
  output logic                         sa_req_head_o,
  output logic                         sa_req_tail_o,
  output logic                         sa_req_rpt_o,
  input  logic                         sa_gnt_i,

  // Buffer read and the request being answered
  output logic                         read_valid,
  output logic [SLOT_W-1:0]            read_slot,
  output request_t                     answer,

  output logic [N_INT-1:0]             ev_parity_inter
);

  localparam int CANDIDATES = N_INT + 2;
  localparam int PAIR_W     = (CANDIDATES * CANDIDATES > 16) ? 5 : 4;

  // ==========================================================================
  // Answer registers
  // ==========================================================================

  request_t       request_q;
  request_t       answer_q;
  request_t       result_q;
  logic           result_grant_q;
  logic           result_current_q;

  logic [VCS-1:0] epoch_q;
  logic [VCS-1:0] epoch_next;
  logic           refusal_now;
  logic [VCS-1:0] refused_vc_q;
  logic           refusal_next;
  logic           grant_now;

  assign answer = answer_q;

  // A refusal of the current epoch rewinds its VC. Older requests of the VC
  // that the allocator refused by its first rule are already covered by it.
  // The epoch test is made a cycle early to keep it off the pick path.
  assign grant_now   = result_q.valid && !result_q.drain && result_grant_q;
  assign refusal_now = result_q.valid && !result_q.drain && !result_grant_q && result_current_q;

  // The refused VC is also kept as a one-hot register, since the pick reads
  // it for every VC and a decode of result_q.vc there cost three gate levels.
  assign refusal_next = answer_q.valid && !answer_q.drain && !sa_gnt_i
                     && (answer_q.epoch == epoch_next[answer_q.vc]);

  always_comb begin
    epoch_next = epoch_q;
    if (refusal_now) begin
      epoch_next[result_q.vc] = !epoch_q[result_q.vc];
    end
  end

  assign grant_valid = grant_now;
  assign grant_vc    = result_q.vc;
  assign grant_slot  = result_q.slot;

  // ==========================================================================
  // Pick
  // ==========================================================================

  // The pick is made one cycle ahead of the evaluation, from registers only.
  // A head at the front of its VC whose route is due this cycle takes the
  // pick at once. Its route is loaded straight into the evaluation register,
  // and when the parity check sends it to a retry the register waits one
  // cycle for the second read instead.
  request_t            pick_q;
  logic                awaiting_q;
  logic                pick_first_q;
  route_t              pick_route_q;
  inter_t [N_INT-1:0]  pick_source_q;

  logic [VCS-1:0]      rewind_wait_q;
  logic [VCS-1:0]      rewind_turn_q;
  logic [VCS-1:0]      after_q;
  logic [VCS-1:0]      late_q;
  logic [VCS-1:0][4:0] age_q;

  logic [VCS-1:0]      demote_q;
  logic [VCS-1:0]      stale;
  logic [VCS-1:0]      eligible;
  logic [VCS-1:0]      first_eval;
  logic [VCS-1:0]      first_lead;
  logic [VCS-1:0]      aged;
  logic [VCS-1:0]      contenders;
  logic [VCS-1:0]      fresh_match;

  // A head that was presented before is not presented in the cycle right
  // after another request of its VC, to keep clear of the allocator's rule
  // on repeats.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      meta_t meta;
      logic  waiting;
      logic  adjacent;

      meta     = pick_meta[v];
      stale[v] = refused_vc_q[v] || (rewind_wait_q[v] && !rewind_turn_q[v]);
      waiting  = meta.head && (meta.route.kind == KIND_PENDING);
      adjacent = meta.head && meta.presented && pick_q.valid && (pick_q.vc == 3'(v));
      eligible[v]    = pick_valid[v] && !waiting && !adjacent && !stale[v];
      first_eval[v]  = eligible[v] && meta.head && !meta.evaluated;
      aged[v]        = eligible[v] && (age_q[v] >= 5'd16);
      fresh_match[v] = pick_valid[v] && waiting && !stale[v] && (pick_slot[v] == result_slot);
    end

    // Heads in their first evaluation go oldest first, so one lost cycle
    // delays each following head by one cycle and no more. A rewound VC
    // whose turn has come goes next. A head whose VC still has a request
    // that a refusal can withdraw is served like a body, because a refusal
    // would leave its slot empty.
    first_lead = first_eval & ~demote_q;
    if (|(first_lead & late_q)) begin
      contenders = first_lead & late_q;
    end else if (|first_lead) begin
      contenders = first_lead;
    end else if (|rewind_turn_q) begin
      contenders = rewind_turn_q;
    end else if (|aged) begin
      contenders = aged;
    end else begin
      contenders = eligible;
    end
  end

  // The list restores a rewound VC in the cycle in which its refusal leaves
  // the answer pipeline, without its read port, so picks go on. The
  // refused flit is due for its pick two cycles later, or three when bit 0
  // of the VC's retry generator is 1, which brings its request 7 or 8
  // cycles after the refused one. The generator steps at each rewind and
  // restarts from its seed at each grant of the VC, so no allocator whose
  // busy cycles recur with a fixed period keeps one flit refused. Due VCs
  // take their turn in the order of their refusals, which is also the order
  // in which they fall due.
  localparam logic [15:0] RETRY_SEED = 16'hACE1;

  logic [VCS-1:0]       retry_bit;
  logic [VCS-1:0][1:0]  rewind_count_q;
  logic [VCS-1:0][2:0]  rewind_order_q;
  logic [3:0]           rewind_depth_q;

  logic                 rewind_push;
  logic                 rewind_pop;
  logic [2:0]           rewind_first;
  logic [VCS-1:0]       rewind_wait_next;
  logic [VCS-1:0][1:0]  rewind_count_next;
  logic [VCS-1:0]       rewind_turn_next;

  assign rewind_push       = refusal_now;
  assign rewind_pop        = |(pick_onehot & rewind_turn_q);
  assign rewind_valid = refusal_now;
  assign rewind_vc    = result_q.vc;

  // The list restores a rewind without its read port, so it is given no
  // read slot ahead
  assign rewind_next_valid = 1'b0;
  assign rewind_next_vc    = 3'd0;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      if (rewind_push && (result_q.vc == 3'(v))) begin
        rewind_wait_next[v]  = 1'b1;
        rewind_count_next[v] = retry_bit[v] ? 2'd2 : 2'd1;
      end else begin
        rewind_wait_next[v]  = rewind_wait_q[v] && !(pick_onehot[v] && rewind_turn_q[v]);
        rewind_count_next[v] = (rewind_count_q[v] != 2'd0) ? rewind_count_q[v] - 2'd1 : 2'd0;
      end
    end

    // An order entry past the depth names no waiting VC, except one pushed
    // now, which is not due in the next cycle
    rewind_first = rewind_pop ? rewind_order_q[1] : rewind_order_q[0];
    for (int v = 0; v < VCS; v++) begin
      rewind_turn_next[v] = (rewind_first == 3'(v)) && rewind_wait_next[v] && (rewind_count_next[v] == 2'd0);
    end
  end

  for (genvar v = 0; v < VCS; v++) begin : g_retry
    logic [15:0] retry;

    assign retry_bit[v] = retry[0];

    always_ff @(posedge clk) begin
      if (!rst_n || (grant_now && (result_q.vc == 3'(v)))) begin
        retry <= RETRY_SEED;
      end else if (rewind_push && (result_q.vc == 3'(v))) begin
        retry <= {retry[14:0], retry[15] ^ retry[13] ^ retry[12] ^ retry[10]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_wait_q  <= '0;
      rewind_turn_q  <= '0;
      rewind_count_q <= '0;
      rewind_depth_q <= '0;
    end else begin
      rewind_wait_q  <= rewind_wait_next;
      rewind_turn_q  <= rewind_turn_next;
      rewind_count_q <= rewind_count_next;
      rewind_depth_q <= rewind_depth_q + 4'(rewind_push) - 4'(rewind_pop);
    end
  end

  // Refusal order, oldest first
  always_ff @(posedge clk) begin
    for (int k = 0; k < VCS; k++) begin
      logic [3:0] position;
      position = rewind_depth_q - 4'(rewind_pop);
      if (rewind_pop) begin
        rewind_order_q[k] <= (k < VCS - 1) ? rewind_order_q[(k + 1) % VCS] : 3'd0;
      end
      if (rewind_push && (position == 4'(k))) begin
        rewind_order_q[k] <= result_q.vc;
      end
    end
  end

  // Round robin from the VC after the last one picked, as a one-hot grant
  function automatic logic [VCS-1:0] lowest_one(input logic [VCS-1:0] bits);
    logic [VCS-1:0] taken;

    taken = '0;
    for (int v = 1; v < VCS; v++) begin
      taken[v] = taken[v-1] || bits[v-1];
    end
    return bits & ~taken;
  endfunction

  logic           pick_take;
  logic [VCS-1:0] masked;
  logic [VCS-1:0] normal_grant;
  logic [VCS-1:0] fresh_onehot;
  logic           fresh;

  assign masked       = contenders & after_q;
  assign normal_grant = awaiting_q ? '0
                      : (|masked) ? lowest_one(masked) : lowest_one(contenders);
  // A head that is served like a body still takes its route straight from
  // the table when no other VC is ready, so a single VC loses no cycle.
  assign fresh_onehot = (result_expected && !awaiting_q) ? (fresh_match & ~(demote_q & {VCS{|eligible}})) : '0;
  assign fresh        = |fresh_onehot;
  assign pick_onehot  = fresh ? fresh_onehot : normal_grant;
  assign pick_take    = |pick_onehot;

  always_comb begin
    pick_vc = 3'd0;
    for (int v = 0; v < VCS; v++) begin
      if (pick_onehot[v]) begin
        pick_vc = 3'(v);
      end
    end
  end

  meta_t             picked;
  logic [SLOT_W-1:0] picked_slot;

  always_comb begin
    picked      = '0;
    picked_slot = '0;
    for (int v = 0; v < VCS; v++) begin
      if (pick_onehot[v]) begin
        picked      = picked | pick_meta[v];
        picked_slot = picked_slot | pick_slot[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '0;
      late_q  <= '0;
      age_q   <= '0;
    end else begin
      if (!fresh && (|normal_grant)) begin
        after_q <= ~(normal_grant | (normal_grant - 8'd1));
      end
      for (int v = 0; v < VCS; v++) begin
        late_q[v] <= first_lead[v] && !pick_onehot[v];
        if (pick_onehot[v] || !eligible[v]) begin
          age_q[v] <= 5'd0;
        end else if (!aged[v]) begin
          age_q[v] <= age_q[v] + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Intermediates kept per VC
  // ==========================================================================

  // A head keeps the intermediates of its first evaluation until it is
  // granted. Heads of a VC are evaluated and granted in list order, so each
  // VC keeps its sets in a small queue: a first evaluation appends, a grant
  // of a head removes the oldest, and a rewind restarts the reading at the
  // oldest. Five sets cover every head that can be evaluated and not yet
  // granted: the oldest one and the four picked before its refusal is seen.
  localparam int KEEP = 5;

  logic [VCS-1:0]     kept_has;
  logic [VCS-1:0]     kept_room;
  logic [VCS-1:0]     head_pick;
  logic [VCS-1:0]     kept_pop;
  inter_t [VCS-1:0][N_INT-1:0] kept_out;

  logic               use_kept;
  inter_t [N_INT-1:0] kept_picked;
  inter_t [N_INT-1:0] source;

  function automatic logic [2:0] wrap(input logic [3:0] index);
    return (index >= 4'(KEEP)) ? 3'(index - 4'(KEEP)) : 3'(index);
  endfunction

  for (genvar v = 0; v < VCS; v++) begin : g_keep
    inter_t [KEEP-1:0][N_INT-1:0] sets;
    logic [2:0]                   base;
    logic [2:0]                   count;
    logic [2:0]                   read;
    logic                         rewind_here;
    logic                         append;

    assign head_pick[v]  = pick_onehot[v] && pick_meta[v].head;
    assign kept_pop[v]   = grant_now && result_q.head && (result_q.vc == 3'(v)) && (count != 3'd0);
    assign rewind_here   = rewind_valid && (rewind_vc == 3'(v));
    assign kept_has[v]   = read < count;
    assign kept_room[v]  = (count < 3'(KEEP)) || kept_pop[v];
    assign kept_out[v]   = sets[wrap({1'b0, base} + {1'b0, read})];
    assign append        = head_pick[v] && !kept_has[v] && kept_room[v];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base  <= '0;
        count <= '0;
        read  <= '0;
      end else begin
        base  <= kept_pop[v] ? wrap({1'b0, base} + 4'd1) : base;
        count <= count + 3'(append) - 3'(kept_pop[v]);
        if (rewind_here) begin
          read <= '0;
        end else begin
          read <= read + 3'(head_pick[v] && (kept_has[v] || append)) - 3'(kept_pop[v] && (read != 3'd0));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (append) begin
        sets[wrap({1'b0, base} + {1'b0, count})] <= inter;
      end
    end
  end

  always_comb begin
    kept_picked = '0;
    for (int v = 0; v < VCS; v++) begin
      if (pick_onehot[v]) begin
        kept_picked = kept_picked | kept_out[v];
      end
    end
  end

  assign use_kept = |(head_pick & kept_has);
  assign source   = use_kept ? kept_picked : inter;

  // Assertions wait for a first reset, because registers that start at
  // random values may break them before any reset has acted. The flag has
  // no load in synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The queue never runs full, since at most five heads of a VC are between
  // their first evaluation and their grant
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ((head_pick & ~kept_has & ~kept_room) == '0);
    end
  end

  // A rewound flit is picked only in its turn and never after its due cycle
  // while a lower class takes the pick
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ((pick_onehot & rewind_wait_q & ~rewind_turn_q) == '0);
      assert ((rewind_turn_q & ~eligible) == '0);
      if ((|rewind_turn_q) && !(|first_lead) && !awaiting_q && !fresh) begin
        assert (pick_onehot == rewind_turn_q);
      end
      assert (rewind_depth_q == 4'($countones(rewind_wait_q)));
    end
  end

  // ==========================================================================
  // Evaluation register
  // ==========================================================================

  logic awaited;

  assign awaited = awaiting_q && result_valid && (result_slot == pick_q.slot) && !stale[pick_q.vc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q.valid <= 1'b0;
      awaiting_q   <= 1'b0;
    end else if (awaiting_q) begin
      pick_q.valid <= awaited;
      awaiting_q   <= 1'b0;
    end else begin
      pick_q.valid <= pick_take && (!fresh || result_valid);
      awaiting_q   <= fresh && !result_valid;
    end
  end

  // The retried read always follows one cycle after the failed one
  always @(posedge clk) begin
    if (reset_seen && rst_n && awaiting_q && !stale[pick_q.vc]) begin
      assert (result_valid && (result_slot == pick_q.slot));
    end
  end

  always_ff @(posedge clk) begin
    if (awaiting_q) begin
      pick_route_q <= result_route;
    end else begin
      pick_route_q <= fresh ? result_route : picked.route;
    end
  end

  always_ff @(posedge clk) begin
    if (!awaiting_q) begin
      pick_q.drain            <= 1'b0;
      pick_q.vc               <= pick_vc;
      pick_q.slot             <= picked_slot;
      pick_q.epoch            <= |(pick_onehot & epoch_q);
      pick_q.head             <= picked.head;
      pick_q.tail             <= picked.tail;
      pick_q.rpt              <= picked.head && picked.presented;
      pick_q.port             <= '0;
      pick_q.out_vc           <= '0;
      pick_q.poison           <= picked.poison;
      pick_q.packet_poison    <= 1'b0;
      pick_q.hop_err          <= 1'b0;
      pick_q.choice           <= CHOICE_FIXED;
      pick_q.la_port          <= '0;
      pick_q.la_valid         <= 1'b0;
      pick_q.nonmin_la_port   <= '0;
      pick_q.nonmin_la_valid  <= 1'b0;
      pick_q.inter            <= '0;
      pick_q.phase            <= picked.phase;
      pick_first_q            <= picked.head && !picked.evaluated;
      pick_source_q           <= source;
    end
  end

  assign evaluated_valid = pick_q.valid;
  assign evaluated_slot  = pick_q.slot;

  // ==========================================================================
  // Steering
  // ==========================================================================

  logic                  nonmin_allowed;
  logic [CANDIDATES-1:0] candidate_valid;

  assign nonmin_allowed = cfg_terminal && cfg_adaptive && (pick_route_q.kind == KIND_TABLE);

  // Copies of the class bit for the estimate select. Two hold the inverse
  // and two are reset, so that synthesis keeps four distinct registers.
  logic [1:0] class_plain_q;
  logic [1:0] class_inverse_q;

  always_ff @(posedge clk) begin
    if (!awaiting_q) begin
      class_plain_q[0]   <= pick_vc[2];
      class_inverse_q[0] <= !pick_vc[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_plain_q[1]   <= 1'b0;
      class_inverse_q[1] <= 1'b0;
    end else if (!awaiting_q) begin
      class_plain_q[1]   <= pick_vc[2];
      class_inverse_q[1] <= !pick_vc[2];
    end
  end

  assign steer_class = {!class_inverse_q[1], class_plain_q[1], !class_inverse_q[0], class_plain_q[0]};

  always @(posedge clk) begin
    if (reset_seen && rst_n && pick_q.valid) begin
      assert (steer_class == {4{pick_q.vc[2]}});
    end
  end

  always_comb begin
    steer_port[0]      = pick_route_q.p0_port;
    steer_port[1]      = pick_route_q.p1_port;
    steer_factor[0]    = {1'b0, pick_route_q.hops};
    steer_factor[1]    = {1'b0, pick_route_q.hops};
    candidate_valid[0] = pick_route_q.kind == KIND_TABLE;
    candidate_valid[1] = pick_route_q.kind == KIND_TABLE;
    for (int i = 0; i < N_INT; i++) begin
      steer_port[i+2]      = pick_source_q[i].port;
      steer_factor[i+2]    = {1'b0, pick_source_q[i].hops} + 3'd2;
      candidate_valid[i+2] = nonmin_allowed && pick_source_q[i].usable
                          && (pick_source_q[i].switch_id != pick_route_q.dest);
    end
  end

  // Failed intermediate entries taken at a first evaluation
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_INT; i++) begin
      if (!rst_n) begin
        ev_parity_inter[i] <= 1'b0;
      end else begin
        ev_parity_inter[i] <= pick_q.valid && pick_q.head && pick_first_q
                           && nonmin_allowed && pick_source_q[i].parity_err;
      end
    end
  end

  // ==========================================================================
  // Compare stage registers
  // ==========================================================================

  logic                        b_valid_q;
  logic [2:0]                  b_vc_q;
  logic [SLOT_W-1:0]           b_slot_q;
  logic                        b_epoch_q;
  logic                        b_head_q;
  logic                        b_tail_q;
  logic                        b_poison_q;
  logic                        b_phase_q;
  logic                        b_rpt_q;
  logic [1:0]                  b_kind_q;
  logic [1:0]                  b_hops_q;
  logic [1:0]                  b_out_hop_q;
  logic                        b_hop_err_q;
  logic [CANDIDATES-1:0]       b_cand_valid_q;
  logic [CANDIDATES-1:0][5:0]  b_cand_port_q;
  logic [CANDIDATES-1:0][5:0]  b_cand_next_q;
  logic [N_INT-1:0][1:0]       b_inter_hops_q;
  logic [N_INT-1:0][8:0]       b_inter_switch_q;
  logic [CANDIDATES*CANDIDATES-1:0] b_port_lower_q;
  logic [CANDIDATES*CANDIDATES-1:0] port_lower;

  // The port order needs no weight, so it is compared in stage 4 from the
  // steering ports and only the result enters the compare stage.
  always_comb begin
    port_lower = '0;
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int b = a + 1; b < CANDIDATES; b++) begin
        port_lower[a*CANDIDATES+b] = below({2'b00, steer_port[b]}, {2'b00, steer_port[a]});
      end
    end
  end

  // Output hop
  // A head on hop 3 that needs a network output would take hop 4. It is
  // turned into an error route here, so the compare stage sees only its kind.
  logic       hop_overflow;
  logic [1:0] in_hop;
  logic [1:0] out_hop;

  assign in_hop       = pick_q.vc[1:0];
  assign hop_overflow = !cfg_terminal && (pick_route_q.kind != KIND_EJECT) && (in_hop == 2'd3);

  always_comb begin
    if (cfg_terminal) begin
      out_hop = 2'd0;
    end else if ((pick_route_q.kind == KIND_TABLE) && !hop_overflow) begin
      out_hop = in_hop + 2'd1;
    end else begin
      out_hop = in_hop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= pick_q.valid && !(refusal_now && (pick_q.vc == result_q.vc));
    end
  end

  always_ff @(posedge clk) begin
    b_vc_q           <= pick_q.vc;
    b_slot_q         <= pick_q.slot;
    b_epoch_q        <= pick_q.epoch;
    b_head_q         <= pick_q.head;
    b_tail_q         <= pick_q.tail;
    b_poison_q       <= pick_q.poison;
    b_phase_q        <= pick_q.phase;
    b_rpt_q          <= pick_q.rpt;
    b_kind_q         <= hop_overflow ? KIND_ERROR : pick_route_q.kind;
    b_hops_q         <= pick_route_q.hops;
    b_out_hop_q      <= out_hop;
    b_hop_err_q      <= hop_overflow;
    b_cand_valid_q   <= candidate_valid;
    b_port_lower_q   <= port_lower;
    b_cand_port_q[0] <= pick_route_q.p0_port;
    b_cand_port_q[1] <= pick_route_q.p1_port;
    b_cand_next_q[0] <= pick_route_q.p0_next;
    b_cand_next_q[1] <= pick_route_q.p1_next;
    for (int i = 0; i < N_INT; i++) begin
      b_cand_port_q[i+2]  <= pick_source_q[i].port;
      b_cand_next_q[i+2]  <= pick_source_q[i].next;
      b_inter_hops_q[i]   <= pick_source_q[i].hops;
      b_inter_switch_q[i] <= pick_source_q[i].switch_id;
    end
  end

  // ==========================================================================
  // Compare tree
  // ==========================================================================

  // Every pair is compared at once and the tree nodes only select among the
  // results, so one comparator sits on this one-cycle path. Entry a*C+b
  // holds the second operand b against the first operand a.
  logic [CANDIDATES*CANDIDATES-1:0] pair_less;
  logic [CANDIDATES*CANDIDATES-1:0] pair_equal;
  logic [CANDIDATES*CANDIDATES-1:0] pair_lower;

  always_comb begin
    pair_less  = '0;
    pair_equal = '0;
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int b = 0; b < CANDIDATES; b++) begin
        if (b > a) begin
          pair_less[a*CANDIDATES+b]  = below(weight_q[b], weight_q[a]);
          pair_equal[a*CANDIDATES+b] = weight_q[b] == weight_q[a];
        end
      end
    end
  end

  assign pair_lower = b_port_lower_q;

  // Minimal pair
  logic       minimal_second;
  logic       minimal_valid;
  logic [2:0] minimal_index;

  irp_sel_tie u_tie_minimal (
    .first_valid  (b_cand_valid_q[0]),
    .second_valid (b_cand_valid_q[1]),
    .weight_less  (pair_less[1]),
    .weight_equal (pair_equal[1]),
    .port_lower   (pair_lower[1]),
    .take_second  (minimal_second)
  );

  assign minimal_valid = b_cand_valid_q[0] || b_cand_valid_q[1];
  assign minimal_index = minimal_second ? 3'd1 : 3'd0;

  // Non-minimal chain, lower generator first
  logic [N_INT-1:0]      chain_valid;
  logic [N_INT-1:0][2:0] chain_index;

  assign chain_valid[0] = b_cand_valid_q[2];
  assign chain_index[0] = 3'd2;

  for (genvar i = 1; i < N_INT; i++) begin : g_chain
    logic take;

    irp_sel_tie u_tie_nonmin (
      .first_valid  (chain_valid[i-1]),
      .second_valid (b_cand_valid_q[i+2]),
      .weight_less  (pair_less[PAIR_W'(chain_index[i-1] * CANDIDATES) + PAIR_W'(i + 2)]),
      .weight_equal (pair_equal[PAIR_W'(chain_index[i-1] * CANDIDATES) + PAIR_W'(i + 2)]),
      .port_lower   (pair_lower[PAIR_W'(chain_index[i-1] * CANDIDATES) + PAIR_W'(i + 2)]),
      .take_second  (take)
    );

    assign chain_valid[i] = chain_valid[i-1] || b_cand_valid_q[i+2];
    assign chain_index[i] = take ? 3'(i + 2) : chain_index[i-1];
  end

  // Minimal winner against non-minimal winner
  logic       take_nonmin;
  logic [PAIR_W-1:0] final_pair;
  logic [2:0] nonmin_index;

  assign nonmin_index = chain_index[N_INT-1];
  assign final_pair   = PAIR_W'(minimal_index * CANDIDATES) + PAIR_W'(nonmin_index);

  irp_sel_tie u_tie_final (
    .first_valid  (minimal_valid),
    .second_valid (chain_valid[N_INT-1]),
    .weight_less  (pair_less[final_pair]),
    .weight_equal (pair_equal[final_pair]),
    .port_lower   (pair_lower[final_pair]),
    .take_second  (take_nonmin)
  );

  // ==========================================================================
  // Head route and VC assignment
  // ==========================================================================

  request_t   head_item;
  logic       nonmin_head;
  logic [5:0] nonmin_port;
  logic [5:0] nonmin_next;
  logic       nonmin_la_valid;
  logic [8:0] nonmin_inter;

  always_comb begin
    head_item         = '0;
    head_item.valid   = b_valid_q;
    head_item.vc      = b_vc_q;
    head_item.slot    = b_slot_q;
    head_item.epoch   = b_epoch_q;
    head_item.head    = 1'b1;
    head_item.tail    = b_tail_q;
    head_item.rpt     = b_rpt_q;
    head_item.out_vc  = {b_vc_q[2], b_out_hop_q};
    head_item.phase   = b_phase_q;
    head_item.hop_err = b_hop_err_q;
    case (b_kind_q)
      KIND_EJECT: begin
        head_item.port   = b_cand_port_q[0];
        head_item.choice = CHOICE_FIXED;
      end
      KIND_TABLE: begin
        head_item.port     = b_cand_port_q[minimal_index];
        head_item.choice   = CHOICE_MIN;
        head_item.la_port  = b_cand_next_q[minimal_index];
        head_item.la_valid = b_hops_q == 2'd2;
      end
      default: begin
        head_item.port          = cfg_err_port;
        head_item.choice        = CHOICE_FIXED;
        head_item.packet_poison = 1'b1;
      end
    endcase
    head_item.poison = b_poison_q || head_item.packet_poison;
  end

  // The non-minimal winner's fields go into the request whatever the choice,
  // and the crossbar stage picks them by the choice. The choice itself is
  // applied after every other select, and take_nonmin then drives only the
  // port and the choice, the last mux before the register.
  assign nonmin_head     = b_valid_q && b_head_q && (b_kind_q == KIND_TABLE) && rst_early_n;
  assign nonmin_port     = b_cand_port_q[nonmin_index];
  assign nonmin_next     = b_cand_next_q[nonmin_index];
  assign nonmin_la_valid = b_inter_hops_q[nonmin_index - 3'd2] == 2'd2;
  assign nonmin_inter    = b_inter_switch_q[nonmin_index - 3'd2];

  // ==========================================================================
  // Body, bypass and drain items
  // ==========================================================================

  path_t [VCS-1:0] speculative_q;
  path_t [VCS-1:0] committed_q;
  path_t           presented_path;
  path_t           granted_path;

  always_comb begin
    presented_path.valid  = 1'b1;
    presented_path.port   = request_q.port;
    presented_path.out_vc = request_q.out_vc;
    presented_path.poison = request_q.packet_poison;
    granted_path.valid    = 1'b1;
    granted_path.port     = result_q.port;
    granted_path.out_vc   = result_q.out_vc;
    granted_path.poison   = result_q.packet_poison;
  end

  // Route of a VC for its next body flit. A head on the ports this cycle is
  // taken from the request register, which updates the per-VC copy only at
  // the next edge.
  function automatic path_t body_path(input logic [2:0] vc);
    if (request_q.valid && request_q.head && (request_q.vc == vc)
        && (request_q.epoch == epoch_q[vc])) begin
      return presented_path;
    end
    return speculative_q[vc];
  endfunction

  request_t body_item;
  request_t bypass_item;
  request_t drain_item;
  path_t    body_route;
  path_t    bypass_path;

  // Kept in always_comb, because a continuous assignment wakes only on the
  // argument and misses changes of the registers that body_path reads
  always_comb begin
    body_route  = body_path(b_vc_q);
    bypass_path = body_path(ir_vc);
  end

  always_comb begin
    body_item               = '0;
    body_item.valid         = b_valid_q;
    body_item.vc            = b_vc_q;
    body_item.slot          = b_slot_q;
    body_item.epoch         = b_epoch_q;
    body_item.tail          = b_tail_q;
    body_item.phase         = b_phase_q;
    body_item.choice        = CHOICE_FIXED;
    body_item.port          = body_route.port;
    body_item.out_vc        = body_route.out_vc;
    body_item.packet_poison = body_route.poison;
    body_item.poison        = b_poison_q || body_route.poison;
  end

  // Compare stage withdrawn by a refusal of its VC. The part that waits on
  // the grant input only selects, so the request fields start early.
  logic b_kill_result;
  logic b_kill_answer;
  logic b_live;

  assign b_kill_result = refusal_now && (b_vc_q == result_q.vc);
  assign b_kill_answer = answer_q.valid && !answer_q.drain && (b_vc_q == answer_q.vc)
                      && (b_epoch_q == answer_q.epoch);
  assign b_live        = b_valid_q && !b_kill_result && !(b_kill_answer && !sa_gnt_i);

  // A body flit whose VC has nothing left to pick or evaluate goes straight
  // from the input register to the request, when the compare stage holds no
  // live flit. A head waiting for its retried read still holds its VC,
  // although the evaluation register is not yet valid.
  logic bypass_ready;

  assign bypass_ready = ir_store && !ir_head && !pick_valid[ir_vc]
                     && !((pick_q.valid || awaiting_q) && (pick_q.vc == ir_vc))
                     && bypass_path.valid && !stale[ir_vc];
  assign store_bypass = bypass_ready && !b_live;

  // A bypassed body never passes an older flit of its VC, a head waiting
  // for its retried read included
  always @(posedge clk) begin
    if (reset_seen && rst_n && store_bypass) begin
      assert (!((pick_q.valid || awaiting_q) && (pick_q.vc == ir_vc)) && !(b_live && (b_vc_q == ir_vc)));
    end
  end

  always_comb begin
    bypass_item               = '0;
    bypass_item.valid         = bypass_ready;
    bypass_item.vc            = ir_vc;
    bypass_item.slot          = store_slot;
    bypass_item.epoch         = epoch_q[ir_vc];
    bypass_item.tail          = ir_tail;
    bypass_item.phase         = ir_phase;
    bypass_item.choice        = CHOICE_FIXED;
    bypass_item.port          = bypass_path.port;
    bypass_item.out_vc        = bypass_path.out_vc;
    bypass_item.packet_poison = bypass_path.poison;
    bypass_item.poison        = ir_poison || bypass_path.poison;
  end

  // VCs with a flit in the compare stage, on the request register or
  // waiting for its answer in the next cycle
  logic [VCS-1:0] demote_next;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      demote_next[v] = ((pick_q.valid && (pick_q.vc == 3'(v)))
                     || (b_valid_q && (b_vc_q == 3'(v)))
                     || (store_bypass && (ir_vc == 3'(v)))
                     || (request_q.valid && !request_q.drain && (request_q.vc == 3'(v))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demote_q <= '0;
    end else begin
      demote_q <= demote_next;
    end
  end

  // Poisoned tails after a core reset, one request at a time
  logic       drain_active_q;
  logic       drain_wait_q;
  logic [2:0] drain_vc;

  assign hold_ready = drain_active_q;

  always_comb begin
    drain_vc = 3'd0;
    for (int v = VCS - 1; v >= 0; v--) begin
      if (open_valid[v]) begin
        drain_vc = 3'(v);
      end
    end
    drain_item               = '0;
    drain_item.valid         = drain_active_q && !drain_wait_q && (|open_valid);
    drain_item.drain         = 1'b1;
    drain_item.vc            = drain_vc;
    drain_item.tail          = 1'b1;
    drain_item.port          = open_port[drain_vc];
    drain_item.out_vc        = open_out_vc[drain_vc];
    drain_item.poison        = 1'b1;
    drain_item.packet_poison = 1'b1;
    drain_item.choice        = CHOICE_FIXED;
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  request_t item;
  request_t other_item;
  logic     refused_now;
  logic     other_kill;
  logic     accepted;
  request_t request_d;

  // The other item counts only while the compare stage is not live, so it
  // is formed as if it were not, and the grant input stays off its compares.
  always_comb begin
    if (bypass_ready) begin
      other_item = bypass_item;
    end else begin
      other_item = drain_item;
    end
  end

  // A refusal seen this cycle stops the next request of the same VC and
  // epoch. The request already on the ports is refused by the allocator
  // under its first rule.
  assign refused_now = answer_q.valid && !answer_q.drain && !sa_gnt_i;

  assign other_kill = !other_item.drain
                   && ((refused_now && (other_item.vc == answer_q.vc) && (other_item.epoch == answer_q.epoch))
                    || (refusal_now && (other_item.vc == result_q.vc)));

  // The grant input reaches the field select through b_live alone
  always_comb begin
    if (b_live) begin
      item = b_head_q ? head_item : body_item;
    end else begin
      item = other_item;
    end
  end

  assign accepted = (b_live || (other_item.valid && !other_kill)) && rst_early_n;

  // The non-minimal select stays the last one on the port and choice. When
  // the compare stage is withdrawn its data inputs carry the other item, so
  // the select needs no term of the grant input.
  logic [5:0] nonmin_port_live;
  logic [1:0] nonmin_choice_live;

  assign nonmin_port_live   = b_live ? nonmin_port : item.port;
  assign nonmin_choice_live = b_live ? CHOICE_NONMIN : item.choice;

  always_comb begin
    request_d       = item;
    request_d.valid = accepted;
    if (nonmin_head && b_live) begin
      request_d.nonmin_la_port  = nonmin_next;
      request_d.nonmin_la_valid = nonmin_la_valid;
      request_d.inter           = nonmin_inter;
    end
    if (nonmin_head && take_nonmin) begin
      request_d.port   = nonmin_port_live;
      request_d.choice = nonmin_choice_live;
    end
  end

  // Every body follows a presented head of its VC, because the link
  // discards a body or tail that finds no open packet
  always @(posedge clk) begin
    if (reset_seen && rst_n && b_live && !b_head_q && request_d.valid) begin
      assert (body_route.valid);
    end
  end

  assign present_valid = answer_q.valid && answer_q.head;
  assign present_slot  = answer_q.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q        <= '0;
      answer_q         <= '0;
      result_q         <= '0;
      result_grant_q   <= 1'b0;
      result_current_q <= 1'b0;
      refused_vc_q     <= '0;
    end else begin
      request_q        <= request_d;
      answer_q         <= request_q;
      result_q         <= answer_q;
      result_grant_q   <= sa_gnt_i;
      result_current_q <= answer_q.epoch == epoch_next[answer_q.vc];
      for (int v = 0; v < VCS; v++) begin
        refused_vc_q[v] <= refusal_next && (answer_q.vc == 3'(v));
      end
    end
  end

  assign sa_req_valid_o = request_q.valid;
  assign sa_req_port_o  = request_q.port;
  assign sa_req_vc_o    = request_q.out_vc;
  assign sa_req_ivc_o   = request_q.vc;
  assign sa_req_head_o  = request_q.head;
  assign sa_req_tail_o  = request_q.tail;
  assign sa_req_rpt_o   = request_q.rpt;

  assign read_valid = request_q.valid && !request_q.drain;
  assign read_slot  = request_q.slot;

  // A grant never answers a request that a rewind has already replaced, and
  // the refusal register always matches the result register
  always @(posedge clk) begin
    if (reset_seen && rst_n && grant_now) begin
      assert (result_current_q);
    end
    if (reset_seen && rst_n) begin
      assert (refused_vc_q == (refusal_now ? VCS'(1) << result_q.vc : '0));
    end
  end

  // ==========================================================================
  // Per-VC route, epoch and drain state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speculative_q  <= '0;
      committed_q    <= '0;
      epoch_q        <= '0;
      drain_active_q <= 1'b1;
      drain_wait_q   <= 1'b0;
    end else begin
      epoch_q <= epoch_next;
      for (int v = 0; v < VCS; v++) begin
        if (refusal_now && (result_q.vc == 3'(v))) begin
          speculative_q[v] <= committed_q[v];
        end else if (request_q.valid && request_q.head && (request_q.vc == 3'(v))) begin
          speculative_q[v] <= presented_path;
        end
        if (grant_now && result_q.head && (result_q.vc == 3'(v))) begin
          committed_q[v] <= granted_path;
        end
      end

      if (accepted && item.drain) begin
        drain_wait_q <= 1'b1;
      end else if (answer_q.valid && answer_q.drain) begin
        drain_wait_q <= 1'b0;
      end
      if (!(|open_valid) && !drain_wait_q && !answer_q.valid) begin
        drain_active_q <= 1'b0;
      end
    end
  end

endmodule
