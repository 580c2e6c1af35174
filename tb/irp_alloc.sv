// ============================================================================
// irp_alloc.sv
// Switch allocator model with both refusal rules
// ============================================================================

`timescale 1ns / 1ps

module irp_alloc (
  input  logic       clk,
  input  logic       req_valid,
  input  logic [2:0] req_ivc,
  input  logic       req_head,
  input  logic       req_tail,
  input  logic       req_rpt,
  output logic       gnt
);

  // ==========================================================================
  // Refusal settings
  // ==========================================================================

  int unsigned refuse_permille   = 0;
  int unsigned spurious_permille = 0;
  logic [7:0]  block_vc          = '0;
  int          head_refusals[8]  = '{default: 0};
  int          body_refusals[8]  = '{default: 0};
  int          tail_refusals[8]  = '{default: 0};
  int          rpt_refusals[8]   = '{default: 0};
  bit          alternate         = 0;
  bit          odd_cycle         = 0;
  int unsigned busy_period       = 0;
  longint unsigned busy_mask     = 0;
  longint unsigned cycle         = 0;
  longint unsigned random_state  = 64'h2545_f491_4f6c_dd1d;

  // ==========================================================================
  // Rule state and statistics
  // ==========================================================================

  bit     forced_valid    = 0;
  int     forced_ivc      = 0;
  bit     prev_valid      = 0;
  int     prev_ivc        = 0;
  bit     prev_granted    = 0;
  bit     decision        = 0;
  longint grants          = 0;
  longint refused_chosen  = 0;
  longint refused_forced  = 0;
  longint refused_repeat  = 0;

  initial begin
    gnt = 1'b0;
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[40:9]);
  endfunction

  task automatic set_seed(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) * 64'h1000_0001;
    repeat (4) begin
      void'(draw());
    end
  endtask

  task automatic clear_refusals();
    refuse_permille   = 0;
    spurious_permille = 0;
    block_vc          = '0;
    alternate         = 0;
    busy_period       = 0;
    busy_mask         = 0;
    for (int v = 0; v < 8; v++) begin
      head_refusals[v] = 0;
      body_refusals[v] = 0;
      tail_refusals[v] = 0;
      rpt_refusals[v]  = 0;
    end
  endtask

  // ==========================================================================
  // Decision for the request of this cycle, driven as the grant of the next
  // ==========================================================================

  always @(posedge clk) begin
    bit next_forced;
    int v;

    next_forced = 0;
    v           = int'(req_ivc);
    decision    = 0;
    odd_cycle   = !odd_cycle;
    cycle++;

    if (req_valid) begin
      // Rule 1 refuses v's next request after a chosen refusal
      if (forced_valid && forced_ivc == v && !req_rpt) begin
        refused_forced++;

      // Rule 2 ignores a repeat while v's previous request is granted
      end else if (req_rpt && prev_valid && prev_ivc == v && prev_granted) begin
        refused_repeat++;

      end else begin
        bit refuse;
        refuse = block_vc[v];
        if (!refuse && req_head && !req_rpt && head_refusals[v] > 0) begin
          head_refusals[v]--;
          refuse = 1;
        end
        if (!refuse && !req_head && body_refusals[v] > 0) begin
          body_refusals[v]--;
          refuse = 1;
        end
        if (!refuse && !req_head && req_tail && tail_refusals[v] > 0) begin
          tail_refusals[v]--;
          refuse = 1;
        end
        if (!refuse && req_rpt && rpt_refusals[v] > 0) begin
          rpt_refusals[v]--;
          refuse = 1;
        end
        if (!refuse && alternate && odd_cycle) begin
          refuse = 1;
        end

        // Busy cycles recur with busy_period, bit k of busy_mask marking
        // the cycles n with n mod busy_period = k
        if (!refuse && busy_period != 0 && busy_mask[cycle % busy_period]) begin
          refuse = 1;
        end
        if (!refuse && refuse_permille != 0 && draw() % 1000 < refuse_permille) begin
          refuse = 1;
        end
        if (refuse) begin
          refused_chosen++;
          next_forced = 1;
        end else begin
          decision = 1;
          grants++;
        end
      end
    end else if (spurious_permille != 0 && draw() % 1000 < spurious_permille) begin
      decision = 1;
    end

    forced_valid = next_forced;
    forced_ivc   = v;
    prev_valid   = req_valid;
    prev_ivc     = v;
    prev_granted = req_valid && decision;
  end

  always @(negedge clk) begin
    gnt <= decision;
  end

endmodule
