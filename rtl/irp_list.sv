// ============================================================================
// irp_list.sv
// Free list, per-VC linked lists and slot metadata
// ============================================================================

module irp_list
  import irp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_both_n,

  // Store, cycle 1
  input  logic                         store_valid,
  input  logic [2:0]                   store_vc,
  input  logic                         store_bypass,
  input  meta_t                        store_meta,
  output logic [SLOT_W-1:0]            store_slot,

  // Route result
  input  logic                         result_expected,
  input  logic [SLOT_W-1:0]            result_slot,
  input  route_t                       result_route,
  input  logic                         result_parity_ok,
  input  logic [1:0]                   result_kind_ok,
  input  logic [1:0]                   result_kind_failed,

  // Next flit to pick, per VC
  output logic [VCS-1:0]               pick_valid,
  output logic [VCS-1:0][SLOT_W-1:0]   pick_slot,
  output meta_t [VCS-1:0]              pick_meta,

  // Pick, evaluation and presentation
  input  logic [VCS-1:0]               pick_onehot,
  input  logic [2:0]                   pick_vc,
  input  logic                         evaluated_valid,
  input  logic [SLOT_W-1:0]            evaluated_slot,
  input  logic                         present_valid,
  input  logic [SLOT_W-1:0]            present_slot,

  // Answers
  input  logic                         grant_valid,
  input  logic [2:0]                   grant_vc,
  input  logic [SLOT_W-1:0]            grant_slot,
  input  logic                         rewind_valid,
  input  logic [2:0]                   rewind_vc,
  input  logic                         rewind_next_valid,
  input  logic [2:0]                   rewind_next_vc,
  output logic                         free_valid,
  output logic [2:0]                   free_vc,

  // Open-packet records
  input  logic                         sent_valid,
  input  logic [2:0]                   sent_vc,
  input  logic                         sent_head,
  input  logic                         sent_tail,
  input  logic [5:0]                   sent_port,
  input  logic [2:0]                   sent_out_vc,
  output logic [VCS-1:0]               open_valid,
  output logic [VCS-1:0][5:0]          open_port,
  output logic [VCS-1:0][2:0]          open_out_vc
);

  // ==========================================================================
  // Free list
  // ==========================================================================

  // One free slot is taken out ahead, so a store never waits on the search.
  logic [SLOTS-1:0]  free_q;
  logic              spare_valid_q;
  logic [SLOT_W-1:0] spare_slot_q;
  logic              spare_need;
  logic              found;
  logic [SLOT_W-1:0] first_free;

  assign store_slot = spare_slot_q;
  assign spare_need = !spare_valid_q || store_valid;
  assign free_valid = grant_valid;
  assign free_vc    = grant_vc;

  // Lowest free slot, searched in groups of 16
  logic [7:0]       group_any;
  logic [7:0][3:0]  group_first;
  logic [2:0]       group_pick;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |free_q[16*g +: 16];
      group_first[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (free_q[16*g + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end
    group_pick = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
    found      = |group_any;
    first_free = {group_pick, group_first[group_pick]};
  end

  logic [SLOTS-1:0] taken_hit;
  logic [SLOTS-1:0] freed_hit;

  assign taken_hit = (spare_need && found) ? slot_onehot(first_free) : '0;
  assign freed_hit = grant_valid ? slot_onehot(grant_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q        <= '1;
      spare_valid_q <= 1'b0;
      spare_slot_q  <= '0;
    end else begin
      free_q <= (free_q & ~taken_hit) | freed_hit;
      if (spare_need) begin
        spare_valid_q <= found;
        spare_slot_q  <= first_free;
      end
    end
  end

  // ==========================================================================
  // Lists
  // ==========================================================================

  logic [SLOTS-1:0][SLOT_W-1:0] next_q;
  meta_t [SLOTS-1:0]            meta_q;

  logic [VCS-1:0][SLOT_W-1:0]   head_q;
  logic [VCS-1:0][SLOT_W-1:0]   tail_q;
  logic [VCS-1:0][7:0]          length_q;

  logic [VCS-1:0][7:0]          pick_length_q;
  logic [VCS-1:0]               pick_nonempty_q;
  logic [VCS-1:0][SLOT_W-1:0]   pick_slot_q;
  logic [VCS-1:0][SLOT_W-1:0]   pick_next_q;
  meta_t [VCS-1:0]              pick_meta_q;

  logic [SLOT_W-1:0]            grant_next;
  logic [7:0]                   store_length;
  logic                         link;
  logic [SLOT_W-1:0]            link_slot;

  // The granted flit is always the oldest of its VC
  assign grant_next = next_q[grant_slot];

  // Length of the store's VC once this cycle's grant is taken out
  assign store_length = length_q[store_vc]
                      - 8'(grant_valid && (grant_vc == store_vc));
  assign link         = store_valid && (store_length != 8'd0);
  assign link_slot    = tail_q[store_vc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q   <= '0;
      tail_q   <= '0;
      length_q <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic is_store;
        logic is_grant;

        is_store = store_valid && (store_vc == 3'(v));
        is_grant = grant_valid && (grant_vc == 3'(v));

        length_q[v] <= length_q[v] - 8'(is_grant) + 8'(is_store);
        if (is_store && (store_length == 8'd0)) begin
          head_q[v] <= spare_slot_q;
        end else if (is_grant) begin
          head_q[v] <= grant_next;
        end
        if (is_store) begin
          tail_q[v] <= spare_slot_q;
        end
      end
    end
  end

  // Assertions wait for a first reset, because registers that start at
  // random values may break them before any reset has acted. The flag has
  // no load in synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Grants come in list order, and a store always finds a slot
  always @(posedge clk) begin
    if (reset_seen && rst_n && grant_valid) begin
      assert ((length_q[grant_vc] != 8'd0) && (grant_slot == head_q[grant_vc]));
    end
    if (reset_seen && rst_n && store_valid) begin
      assert (spare_valid_q);
    end
  end

  // ==========================================================================
  // Slot metadata
  // ==========================================================================

  logic [SLOTS-1:0] stored_hit;
  logic [SLOTS-1:0] routed_hit;
  logic [SLOTS-1:0] evaluated_hit;
  logic [SLOTS-1:0] presented_hit;
  logic [SLOTS-1:0] linked_hit;

  // Route writes are enabled by result_expected, which leaves out the table
  // parity. A first read that fails parity writes its slot with the kind
  // still pending, and the retry overwrites the route in a later cycle.
  // Nothing reads the other route fields of a pending head.
  //
  // The parity settles too late to pass the forwarding multiplexers, so
  // route_written carries the kind of a passing parity. Each register that
  // takes it replaces the kind last, from a flag that tells whether this
  // cycle's route reached it.
  logic   route_write;
  route_t route_written;
  logic   parity_failed;

  assign route_write   = result_expected;
  assign parity_failed = !result_parity_ok;

  always_comb begin
    route_written      = result_route;
    route_written.kind = result_kind_ok;
  end

  function automatic logic routes(input logic [SLOT_W-1:0] slot);
    return route_write && (result_slot == slot);
  endfunction

  assign stored_hit    = store_valid ? slot_onehot(spare_slot_q) : '0;
  assign routed_hit    = route_write ? slot_onehot(result_slot) : '0;
  assign evaluated_hit = evaluated_valid ? slot_onehot(evaluated_slot) : '0;
  assign presented_hit = present_valid ? slot_onehot(present_slot) : '0;
  assign linked_hit    = link ? slot_onehot(link_slot) : '0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    meta_t             meta;
    logic [SLOT_W-1:0] next;
    logic              stored;
    logic              routed;

    assign stored = stored_hit[s];
    assign routed = routed_hit[s];

    // A store and a route result never meet on one slot, so each field has
    // one writer apart from the kind and the two flags.
    always_ff @(posedge clk) begin
      if (stored) begin
        meta.head       <= store_meta.head;
        meta.tail       <= store_meta.tail;
        meta.poison     <= store_meta.poison;
        meta.phase      <= store_meta.phase;
        meta.route.dest <= store_meta.route.dest;
      end

      if (stored) begin
        meta.route.kind <= store_meta.route.kind;
      end else if (routed) begin
        meta.route.kind <= route_written.kind;
      end
      if (routed && !stored && parity_failed) begin
        meta.route.kind <= result_kind_failed;
      end

      if (routed) begin
        meta.route.hops    <= route_written.hops;
        meta.route.p1_next <= route_written.p1_next;
        meta.route.p1_port <= route_written.p1_port;
        meta.route.p0_next <= route_written.p0_next;
        meta.route.p0_port <= route_written.p0_port;
      end

      if (stored) begin
        meta.evaluated <= 1'b0;
      end else if (evaluated_hit[s]) begin
        meta.evaluated <= 1'b1;
      end

      if (stored) begin
        meta.presented <= 1'b0;
      end else if (presented_hit[s]) begin
        meta.presented <= 1'b1;
      end

      if (linked_hit[s]) begin
        next <= spare_slot_q;
      end
    end

    assign meta_q[s] = meta;
    assign next_q[s] = next;
  end

  // ==========================================================================
  // Pick pointers
  // ==========================================================================

  // Each VC keeps its next unpicked flit (P) and that flit's successor (F) in
  // registers, so a pick never waits on the metadata read. The read port
  // refills F of the VC picked in the cycle before, from a read slot that is
  // registered a cycle ahead. A rewind restores P and F from the record of
  // flits in flight below and leaves the port to the refills.
  localparam logic [1:0] F_ABSENT  = 2'd0;
  localparam logic [1:0] F_VALID   = 2'd1;
  localparam logic [1:0] F_PENDING = 2'd2;

  logic                         owner_valid_q;
  logic [2:0]                   owner_vc_q;
  logic [VCS-1:0]               owner_next;
  logic [VCS-1:0]               follow_valid;
  logic [VCS-1:0][SLOT_W-1:0]   follow_next;
  meta_t [VCS-1:0]              held_meta;
  logic [VCS-1:0][SLOT_W-1:0]   held_next;

  meta_t                        restore_meta;
  logic [SLOT_W-1:0]            restore_next;
  meta_t                        restore_follow_meta;
  logic [SLOT_W-1:0]            restore_follow_next;

  logic [SLOT_W-1:0]            read_slot_d;
  logic [1:0][SLOT_W-1:0]       read_plain_q;
  logic [1:0][SLOT_W-1:0]       read_inverse_q;
  logic [3:0][SLOT_W-1:0]       read_copy;
  logic [SLOT_W-1:0]            read_slot;
  meta_t                        read_stored;
  meta_t                        read_meta;
  logic [SLOT_W-1:0]            read_next;

  // Four copies of the read slot each select a quarter of the read
  // multiplexer, whose select nets reach about 3,000 inputs. Two copies hold
  // the inverse and two are reset, so that synthesis keeps four registers.
  assign read_copy = {~read_inverse_q[1], read_plain_q[1], ~read_inverse_q[0], read_plain_q[0]};
  assign read_slot = read_copy[0];

  // Each quarter is read whole and then cut, because Icarus takes no part
  // select behind a variable index
  meta_t [3:0] read_quarter;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_quarter[q] = meta_q[read_copy[q]];
    end
    read_stored[11:0]               = read_quarter[0][11:0];
    read_stored[23:12]              = read_quarter[1][23:12];
    read_stored[35:24]              = read_quarter[2][35:24];
    read_stored[$bits(meta_t)-1:36] = read_quarter[3][$bits(meta_t)-1:36];
  end

  // Read with this cycle's writes forwarded
  always_comb begin
    read_meta = read_stored;
    if (route_write && (result_slot == read_slot)) begin
      read_meta.route = route_written;
    end
    if (evaluated_valid && (evaluated_slot == read_slot)) begin
      read_meta.evaluated = 1'b1;
    end
    if (present_valid && (present_slot == read_slot)) begin
      read_meta.presented = 1'b1;
    end
    read_next = next_q[read_copy[3]];
    if (link && (link_slot == read_slot)) begin
      read_next = spare_slot_q;
    end
  end

  // Per VC the state after a pick and the state without one are formed in
  // parallel, and the pick selects between them last.
  typedef struct packed {
    logic [7:0]        length;
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] next;
    meta_t             meta;
    logic [1:0]        follow_state;
    logic [SLOT_W-1:0] follow_slot;
    logic [SLOT_W-1:0] follow_next;
    meta_t             follow_meta;
  } pointer_t;

  for (genvar v = 0; v < VCS; v++) begin : g_pick
    logic     is_store;
    logic     is_pick;
    logic     is_rewind;
    logic     is_owner;
    logic     added;
    logic     bypassed;
    pointer_t state;
    pointer_t after_pick;
    pointer_t after_hold;
    pointer_t after_rewind;
    meta_t    follow_routed;
    meta_t    held_routed;

    assign is_store  = store_valid && (store_vc == 3'(v));
    assign is_pick   = pick_onehot[v];
    assign is_rewind = rewind_valid && (rewind_vc == 3'(v));
    assign is_owner  = owner_valid_q && (owner_vc_q == 3'(v));
    assign added     = is_store;
    assign bypassed  = is_store && store_bypass;

    // Route results of this cycle applied to P and F
    always_comb begin
      follow_routed = state.follow_meta;
      if (route_write && (result_slot == state.follow_slot)) begin
        follow_routed.route = route_written;
      end
      held_routed = state.meta;
      if (route_write && (result_slot == state.slot)) begin
        held_routed.route = route_written;
      end
    end

    assign held_meta[v] = held_routed;
    assign held_next[v] = (link && (link_slot == state.slot)) ? spare_slot_q : state.next;

    // Picked: P moves to its successor
    always_comb begin
      after_pick        = state;
      after_pick.length = state.length - 8'd1 + 8'(added);
      if (state.length >= 8'd2) begin
        if (state.follow_state == F_VALID) begin
          after_pick.slot = state.follow_slot;
          after_pick.meta = follow_routed;
          after_pick.next = state.follow_next;
        end else begin
          after_pick.slot = state.next;
          after_pick.meta = read_meta;
          after_pick.next = read_next;
        end
        if (state.length >= 8'd3) begin
          after_pick.follow_state = F_PENDING;
        end else if (added) begin
          after_pick.follow_state = F_VALID;
          after_pick.follow_slot  = spare_slot_q;
          after_pick.follow_meta  = store_meta;
          after_pick.next         = spare_slot_q;
        end else begin
          after_pick.follow_state = F_ABSENT;
        end
      end else if (added) begin
        after_pick.slot         = spare_slot_q;
        after_pick.meta         = store_meta;
        after_pick.follow_state = F_ABSENT;
      end
    end

    // Not picked: F fills from the read port or from a store
    always_comb begin
      after_hold        = state;
      after_hold.length = state.length + 8'(added);
      after_hold.meta   = held_routed;
      if (is_owner) begin
        after_hold.follow_state = F_VALID;
        after_hold.follow_slot  = state.next;
        after_hold.follow_meta  = read_meta;
        after_hold.follow_next  = read_next;
      end else if (added && (state.length == 8'd0)) begin
        after_hold.slot         = spare_slot_q;
        after_hold.meta         = store_meta;
        after_hold.follow_state = F_ABSENT;
      end else if (added && (state.length == 8'd1)) begin
        after_hold.next         = spare_slot_q;
        after_hold.follow_state = F_VALID;
        after_hold.follow_slot  = spare_slot_q;
        after_hold.follow_meta  = store_meta;
      end else begin
        after_hold.follow_meta = follow_routed;
        if (added && (state.follow_state == F_VALID) && (link_slot == state.follow_slot)) begin
          after_hold.follow_next = spare_slot_q;
        end
      end
    end

    // Rewound: P takes the oldest flit, which is the refused one, and F its
    // successor
    always_comb begin
      after_rewind        = state;
      after_rewind.length = length_q[v] + 8'(is_store);
      after_rewind.slot   = grant_slot;
      after_rewind.meta   = restore_meta;
      after_rewind.next   = restore_next;
      if (length_q[v] >= 8'd2) begin
        after_rewind.follow_state = F_VALID;
        after_rewind.follow_slot  = grant_next;
        after_rewind.follow_meta  = restore_follow_meta;
        after_rewind.follow_next  = restore_follow_next;
      end else if (is_store) begin
        after_rewind.follow_state = F_VALID;
        after_rewind.follow_slot  = spare_slot_q;
        after_rewind.follow_meta  = store_meta;
      end else begin
        after_rewind.follow_state = F_ABSENT;
      end
    end

    assign owner_next[v] = is_pick && (state.length >= 8'd3);

    assign follow_valid[v] = state.follow_state == F_VALID;
    assign follow_next[v]  = state.follow_next;

    // Whether this cycle's route reaches the kind of P and of F, following
    // after_rewind, after_pick and after_hold
    logic p_routed;
    logic f_routed;

    always_comb begin
      if (is_rewind) begin
        p_routed = routes(grant_slot);
        f_routed = (length_q[v] >= 8'd2) && routes(grant_next);
      end else if (is_pick) begin
        p_routed = (state.length >= 8'd2)
                && ((state.follow_state == F_VALID) ? routes(state.follow_slot) : routes(read_slot));
        f_routed = 1'b0;
      end else begin
        p_routed = routes(state.slot) && !(!is_owner && added && (state.length == 8'd0));
        f_routed = is_owner ? routes(read_slot)
                 : !(added && (state.length <= 8'd1)) && routes(state.follow_slot);
      end
    end

    // A copy of length != 0 is kept for the scheduler, with the compare made
    // before the pick select, so that the pick starts from a register.
    logic nonempty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state    <= '0;
        nonempty <= 1'b0;
      end else if (is_rewind) begin
        state    <= after_rewind;
        nonempty <= after_rewind.length != 8'd0;
      end else if (is_pick) begin
        state    <= after_pick;
        nonempty <= after_pick.length != 8'd0;
      end else begin
        state    <= after_hold;
        nonempty <= after_hold.length != 8'd0;
      end

      // A bypassed store finds its VC empty, unpicked and not rewound, so
      // it only has to leave the length at 0. The bypass waits on the grant
      // input, which therefore reaches these bits alone.
      if (rst_n && bypassed) begin
        state.length <= '0;
        nonempty     <= 1'b0;
      end

      if (rst_n && p_routed && parity_failed) begin
        state.meta.route.kind <= result_kind_failed;
      end
      if (rst_n && f_routed && parity_failed) begin
        state.follow_meta.route.kind <= result_kind_failed;
      end
    end

    always @(posedge clk) begin
      if (reset_seen && rst_n && bypassed) begin
        assert ((state.length == 8'd0) && !is_pick && !is_rewind);
      end
    end

    // A VC whose F is on its way is picked only while the read is on the port
    always @(posedge clk) begin
      if (reset_seen && rst_n && is_pick && (state.length >= 8'd2) && (state.follow_state != F_VALID)) begin
        assert (is_owner);
      end
    end

    assign pick_length_q[v]   = state.length;
    assign pick_nonempty_q[v] = nonempty;
    assign pick_slot_q[v]   = state.slot;
    assign pick_next_q[v]   = state.next;
    assign pick_meta_q[v]   = state.meta;
  end

  // The refill owner is the VC picked in the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid_q <= 1'b0;
      owner_vc_q    <= 3'd0;
    end else begin
      owner_valid_q <= |owner_next;
      owner_vc_q    <= pick_vc;
    end
  end

  // Read slot of the next cycle
  // A refill after a pick reads the successor of the new P, which is F's
  // next or, with F still pending, the port's.
  logic              picked_follow_valid;
  logic [SLOT_W-1:0] picked_follow_next;

  always_comb begin
    picked_follow_valid = |(pick_onehot & follow_valid);
    picked_follow_next  = '0;
    for (int v = 0; v < VCS; v++) begin
      if (pick_onehot[v]) begin
        picked_follow_next = picked_follow_next | follow_next[v];
      end
    end
  end

  assign read_slot_d = picked_follow_valid ? picked_follow_next : read_next;

  always_ff @(posedge clk) begin
    read_plain_q[0]   <= read_slot_d;
    read_inverse_q[0] <= ~read_slot_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_plain_q[1]   <= '0;
      read_inverse_q[1] <= '1;
    end else begin
      read_plain_q[1]   <= read_slot_d;
      read_inverse_q[1] <= ~read_slot_d;
    end
  end

  // The registered slot is the one the port needs, in every copy, and only
  // one refill waits. A refill of a VC that is rewound in its cycle is
  // dropped.
  always @(posedge clk) begin
    if (reset_seen && rst_n && owner_valid_q && !(rewind_valid && (rewind_vc == owner_vc_q))) begin
      assert (read_slot == pick_next_q[owner_vc_q]);
      assert (read_copy == {4{read_slot}});
    end
    if (reset_seen && rst_n) begin
      assert ((owner_next & (owner_next - 8'd1)) == 8'd0);
    end
  end

  assign pick_valid = pick_nonempty_q;

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        assert (pick_nonempty_q[v] == (pick_length_q[v] != 8'd0));
      end
    end
  end

  assign pick_slot = pick_slot_q;
  assign pick_meta = pick_meta_q;

  // ==========================================================================
  // Flits in flight
  // ==========================================================================

  // A rewind restores its VC in the cycle in which the refusal leaves the
  // answer pipeline, when the refused flit is in the result register and so
  // on grant_slot. That flit and its successor are then either the VC's P
  // or among the last five picks or the last three bypassed stores, so both
  // are taken from these records and the metadata port is not needed. Each
  // record follows the later flags, route and link of its slot, and a grant
  // clears it.
  localparam int PICKED   = 5;
  localparam int BYPASSED = 3;

  logic [PICKED-1:0]                     picked_valid_q;
  logic [PICKED-1:0][SLOT_W-1:0]         picked_slot_q;
  logic [PICKED-1:0][SLOT_W-1:0]         picked_next_q;
  meta_t [PICKED-1:0]                    picked_meta_q;
  logic [BYPASSED-1:0]                   bypassed_valid_q;
  logic [BYPASSED-1:0][SLOT_W-1:0]       bypassed_slot_q;
  logic [BYPASSED-1:0][SLOT_W-1:0]       bypassed_next_q;
  logic [BYPASSED-1:0][2:0]              bypassed_bits_q;

  // Flags, route and link of this cycle applied to a record. A pick is
  // evaluated, and a retried head gets its route, while its record is the
  // newest, because no pick is made in between.
  function automatic meta_t meta_now(input meta_t meta, input logic [SLOT_W-1:0] slot);
    meta_now = meta;
    if (route_write && (result_slot == slot)) begin
      meta_now.route = route_written;
    end
    if (evaluated_valid && (evaluated_slot == slot)) begin
      meta_now.evaluated = 1'b1;
    end
    if (present_valid && (present_slot == slot)) begin
      meta_now.presented = 1'b1;
    end
  endfunction

  function automatic meta_t presented_now(input meta_t meta, input logic [SLOT_W-1:0] slot);
    presented_now = meta;
    if (present_valid && (present_slot == slot)) begin
      presented_now.presented = 1'b1;
    end
  endfunction

  function automatic logic [SLOT_W-1:0] next_now(input logic [SLOT_W-1:0] next, input logic [SLOT_W-1:0] slot);
    return (link && (link_slot == slot)) ? spare_slot_q : next;
  endfunction

  function automatic meta_t body_meta(input logic [2:0] bits);
    body_meta            = '0;
    body_meta.tail       = bits[2];
    body_meta.poison     = bits[1];
    body_meta.phase      = bits[0];
    body_meta.route.kind = KIND_TABLE;
  endfunction

  // Picked and bypassed flits
  meta_t             picked_meta;
  logic [1:0]        picked_kind_failed;
  logic [SLOT_W-1:0] picked_slot;
  logic [SLOT_W-1:0] picked_next;
  logic              bypass_store;

  always_comb begin
    picked_meta        = '0;
    picked_kind_failed = '0;
    picked_slot        = '0;
    picked_next        = '0;
    for (int v = 0; v < VCS; v++) begin
      if (pick_onehot[v]) begin
        picked_meta        = picked_meta | held_meta[v];
        picked_kind_failed = picked_kind_failed
                           | (routes(pick_slot_q[v]) ? result_kind_failed : held_meta[v].route.kind);
        picked_slot        = picked_slot | pick_slot_q[v];
        picked_next        = picked_next | held_next[v];
      end
    end
  end

  assign bypass_store = store_valid && store_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid_q   <= '0;
      bypassed_valid_q <= '0;
    end else begin
      for (int i = 0; i < PICKED; i++) begin
        logic taken;
        taken = grant_valid && (grant_slot == picked_slot_q[i]);
        if (|pick_onehot) begin
          if (i == 0) begin
            picked_valid_q[i] <= 1'b1;
          end else begin
            picked_valid_q[i] <= picked_valid_q[i-1] && !(grant_valid && (grant_slot == picked_slot_q[i-1]));
          end
        end else begin
          picked_valid_q[i] <= picked_valid_q[i] && !taken;
        end
      end
      for (int i = 0; i < BYPASSED; i++) begin
        logic taken;
        taken = grant_valid && (grant_slot == bypassed_slot_q[i]);
        if (bypass_store) begin
          if (i == 0) begin
            bypassed_valid_q[i] <= 1'b1;
          end else begin
            bypassed_valid_q[i] <= bypassed_valid_q[i-1] && !(grant_valid && (grant_slot == bypassed_slot_q[i-1]));
          end
        end else begin
          bypassed_valid_q[i] <= bypassed_valid_q[i] && !taken;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PICKED; i++) begin
      if (|pick_onehot) begin
        if (i == 0) begin
          picked_slot_q[i] <= picked_slot;
          picked_next_q[i] <= picked_next;
          picked_meta_q[i] <= picked_meta;
        end else begin
          picked_slot_q[i] <= picked_slot_q[i-1];
          picked_next_q[i] <= next_now(picked_next_q[i-1], picked_slot_q[i-1]);
          picked_meta_q[i] <= (i == 1) ? meta_now(picked_meta_q[i-1], picked_slot_q[i-1])
                                       : presented_now(picked_meta_q[i-1], picked_slot_q[i-1]);
        end
      end else begin
        picked_next_q[i] <= next_now(picked_next_q[i], picked_slot_q[i]);
        picked_meta_q[i] <= (i == 0) ? meta_now(picked_meta_q[i], picked_slot_q[i])
                                     : presented_now(picked_meta_q[i], picked_slot_q[i]);
      end
    end

    // Kind of the two newest records when the parity fails
    if (parity_failed) begin
      if (|pick_onehot) begin
        picked_meta_q[0].route.kind <= picked_kind_failed;
        if (routes(picked_slot_q[0])) begin
          picked_meta_q[1].route.kind <= result_kind_failed;
        end
      end else if (routes(picked_slot_q[0])) begin
        picked_meta_q[0].route.kind <= result_kind_failed;
      end
    end
    for (int i = 0; i < BYPASSED; i++) begin
      if (bypass_store) begin
        if (i == 0) begin
          bypassed_slot_q[i] <= spare_slot_q;
          bypassed_bits_q[i] <= {store_meta.tail, store_meta.poison, store_meta.phase};
        end else begin
          bypassed_slot_q[i] <= bypassed_slot_q[i-1];
          bypassed_next_q[i] <= next_now(bypassed_next_q[i-1], bypassed_slot_q[i-1]);
          bypassed_bits_q[i] <= bypassed_bits_q[i-1];
        end
      end else begin
        bypassed_next_q[i] <= next_now(bypassed_next_q[i], bypassed_slot_q[i]);
      end
    end
  end

  // Restore of the rewound VC. The successor is the VC's P when P holds
  // it, and otherwise a record.
  logic [PICKED-1:0]   oldest_picked;
  logic [BYPASSED-1:0] oldest_bypassed;
  logic [PICKED-1:0]   second_picked;
  logic [BYPASSED-1:0] second_bypassed;
  logic                second_held;

  always_comb begin
    for (int i = 0; i < PICKED; i++) begin
      oldest_picked[i] = picked_valid_q[i] && (picked_slot_q[i] == grant_slot);
      second_picked[i] = picked_valid_q[i] && (picked_slot_q[i] == grant_next);
    end
    for (int i = 0; i < BYPASSED; i++) begin
      oldest_bypassed[i] = bypassed_valid_q[i] && (bypassed_slot_q[i] == grant_slot);
      second_bypassed[i] = bypassed_valid_q[i] && (bypassed_slot_q[i] == grant_next);
    end
    second_held = pick_nonempty_q[rewind_vc] && (pick_slot_q[rewind_vc] == grant_next);

    restore_meta = '0;
    for (int i = 0; i < BYPASSED; i++) begin
      if (oldest_bypassed[i]) begin
        restore_meta = body_meta(bypassed_bits_q[i]);
      end
    end
    for (int i = PICKED - 1; i >= 0; i--) begin
      if (oldest_picked[i]) begin
        restore_meta = picked_meta_q[i];
      end
    end
    restore_meta = meta_now(restore_meta, grant_slot);
    restore_next = next_now(grant_next, grant_slot);

    restore_follow_meta = '0;
    restore_follow_next = '0;
    for (int i = 0; i < BYPASSED; i++) begin
      if (second_bypassed[i]) begin
        restore_follow_meta = body_meta(bypassed_bits_q[i]);
        restore_follow_next = bypassed_next_q[i];
      end
    end
    for (int i = PICKED - 1; i >= 0; i--) begin
      if (second_picked[i]) begin
        restore_follow_meta = picked_meta_q[i];
        restore_follow_next = picked_next_q[i];
      end
    end
    if (second_held) begin
      restore_follow_meta = held_meta[rewind_vc];
      restore_follow_next = pick_next_q[rewind_vc];
    end
    restore_follow_meta = meta_now(restore_follow_meta, grant_next);
    restore_follow_next = next_now(restore_follow_next, grant_next);
  end

  // The refused flit is the oldest of its VC and is always found, and so is
  // its successor. Only the newest record is evaluated or routed.
  always @(posedge clk) begin
    if (reset_seen && rst_n && evaluated_valid) begin
      assert (picked_valid_q[0] && (picked_slot_q[0] == evaluated_slot));
    end
    for (int i = 1; i < PICKED; i++) begin
      if (reset_seen && rst_n && route_write && picked_valid_q[i]) begin
        assert (picked_slot_q[i] != result_slot);
      end
    end
    if (reset_seen && rst_n && rewind_valid) begin
      assert (grant_slot == head_q[rewind_vc]);
      assert ((|oldest_picked) || (|oldest_bypassed));
      if (length_q[rewind_vc] >= 8'd2) begin
        assert (second_held || (|second_picked) || (|second_bypassed));
      end
    end
  end

  // ==========================================================================
  // Open-packet records
  // ==========================================================================

  // These survive a core reset alone, so the port can close every packet
  // whose head has left.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      open_valid  <= '0;
      open_port   <= '0;
      open_out_vc <= '0;
    end else if (sent_valid) begin
      if (sent_tail) begin
        open_valid[sent_vc] <= 1'b0;
      end else if (sent_head) begin
        open_valid[sent_vc]  <= 1'b1;
        open_port[sent_vc]   <= sent_port;
        open_out_vc[sent_vc] <= sent_out_vc;
      end
    end
  end

endmodule
