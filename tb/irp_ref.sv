// ============================================================================
// irp_ref.sv
// Reference model and scoreboard of the input port
// ============================================================================

`timescale 1ns / 1ps

package irp_ref_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  typedef struct {
    logic [511:0] data;
    logic [15:0]  side;
    longint       arrival;
    bit           ecc_single;
    bit           ecc_double;
    bit           dest_flip;
    bit           presented;
    bit           refused;
    longint       first_marked;
    longint       first_definite;
    int           first_port;
  } flit_t;

  typedef struct {
    logic [63:0] entry;
    longint      from_cycle;
    longint      until_cycle;
  } version_t;

  // One cycle of the port's pins, sampled at the rising edge of clk
  typedef struct {
    bit           rst_n;
    bit           lnk_valid;
    logic [511:0] lnk_flit;
    logic [15:0]  lnk_side;
    bit           lnk_ecc_single;
    bit           lnk_ecc_double;
    bit           lnk_dest_flip;
    logic [7:0]   lnk_crd;
    bit           lnk_rdy;
    logic [767:0] est;
    bit           req_valid;
    logic [5:0]   req_port;
    logic [2:0]   req_vc;
    logic [2:0]   req_ivc;
    bit           req_head;
    bit           req_tail;
    bit           req_rpt;
    bit           gnt;
    bit           xb_valid;
    logic [511:0] xb_flit;
    logic [15:0]  xb_side;
  } pins_t;

  typedef struct {
    bit           valid;
    bit           filler;
    flit_t        flit;
    int           ivc;
    int           port;
    int           vc;
    longint       req_cycle;
  } leaving_t;

  typedef struct {
    int           value;
    longint       low;
    longint       high;
  } lfsr_check_t;

  // A refused flit waiting to be presented again
  typedef struct {
    int           vc;
    longint       refused;
    longint       due;
    bit           reported;
  } rewind_t;

  localparam logic [15:0] RETRY_SEED = 16'hACE1;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic bit parity_ok(logic [63:0] entry);
    return ^entry == 1'b0;
  endfunction

  function automatic int hops_of(logic [63:0] entry);
    return int'(entry[25:24]);
  endfunction

  function automatic bit entry_usable(logic [63:0] entry);
    return parity_ok(entry) && (entry[25:24] == 2'd1 || entry[25:24] == 2'd2);
  endfunction

  function automatic logic [63:0] make_entry(int p0, int n0, int p1, int n1, int hops, bit bad_parity);
    logic [63:0] entry;
    entry        = '0;
    entry[5:0]   = p0[5:0];
    entry[11:6]  = n0[5:0];
    entry[17:12] = p1[5:0];
    entry[23:18] = n1[5:0];
    entry[25:24] = hops[1:0];
    entry[63]    = ^entry[62:0] ^ bad_parity;
    return entry;
  endfunction

  function automatic int estimate(logic [767:0] est, int port, int cls);
    return int'(est[(2 * port + cls) * 6 +: 6]);
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] r);
    return {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]};
  endfunction

  // The minimal winner is the first operand of the final compare node
  function automatic bit nonmin_wins(int w_nonmin, int p_nonmin, int w_min, int p_min);
    return (w_nonmin < w_min) || (w_nonmin == w_min && p_nonmin < p_min);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class irp_ref;

    longint cyc;
    int     errors;
    string  test_name;

    // Configuration mirror
    bit          enable;
    bit          adaptive;
    bit          terminal;
    int          own;
    int          count;
    int          errport;
    int          credit[8];
    logic [15:0] seed[3];
    int          n_int;

    // Route table, every version that a lookup may still see
    version_t    versions[512][$];

    // Expected counters and status
    longint flits_in;
    longint flits_out;
    longint heads;
    longint nonmin;
    longint ecc_corr;
    longint ecc_uncorr;
    longint parity_min;
    longint parity_max;
    longint drops;
    longint hop_err;
    longint no_route;
    longint discards;
    longint filler_tails;
    bit     status_drop;
    bit     status_ecc;
    bit     status_hop;

    // Per input VC
    flit_t  queue[8][$];
    int     occupancy[8];
    int     partner[8];
    bit     route_valid[8];
    int     route_port[8];
    int     route_vc[8];
    bit     route_poison[8];
    bit     open_packet[8];
    bit     link_open[8];
    bit     tail_due[8];
    int     tail_port[8];
    int     tail_vc[8];
    bit     watch[8];
    longint watch_arrival[8];
    bit     body_watch;
    bit     fixed_choice;
    longint last_latency[8];
    bit     body_waiting[8];
    longint body_arrival[8];

    // Allocator and crossbar tracking
    bit       last_req_valid;
    int       last_req_ivc;
    bit       last_req_head;
    bit       last_req_tail;
    bit       last_req_rpt;
    bit       last_req_front;
    int       last_req_port;
    int       last_req_vc;
    bit       last_granted_valid;
    int       last_granted_ivc;
    leaving_t leaving;
    bit       last_rdy;

    // Refused flits in the order of their refusals, each VC's retry
    // generator, and the request that rule 1 withdraws after a refusal
    rewind_t      rewinds[$];
    logic [15:0]  retry_state[8];
    longint       last_rewind_cycle;
    int           last_rewind_vc;
    longint       withdrawn_cycle;
    int           withdrawn_vc;
    longint       idle_cycles;
    bit           cut_waiting[8];
    longint       cut_arrival[8];

    // Estimate history, one entry a cycle
    logic [767:0] est_ring[8];

    // Generator mirror
    logic [15:0]  lfsr[3];
    int           lfsr_ring[3][4096];
    longint       lfsr_ring_cycle[4096];
    lfsr_check_t  lfsr_checks[$];
    bit           lfsr_running;

    // Core reset tracking
    bit     in_reset;
    bit     powered;
    longint reset_fall;
    bit     records_cleared;

    // Statistics
    longint stat_heads_checked;
    longint stat_choices_decided;
    longint stat_nonmin_seen;
    longint stat_refused;
    longint stat_max_latency;
    longint stat_ecc_seen;
    longint stat_filler_seen;
    longint stat_body_watched;
    longint stat_discarded;
    longint stat_link_poison;
    longint stat_rewinds;
    longint stat_rewinds_late;

    function new();
      cyc              = 0;
      errors           = 0;
      test_name        = "";
      stat_heads_checked   = 0;
      stat_choices_decided = 0;
      stat_nonmin_seen     = 0;
      stat_refused         = 0;
      stat_max_latency     = 0;
      stat_ecc_seen        = 0;
      stat_filler_seen     = 0;
      stat_body_watched    = 0;
      stat_discarded       = 0;
      stat_link_poison     = 0;
      body_watch           = 0;
      fixed_choice         = 0;
      stat_rewinds         = 0;
      stat_rewinds_late    = 0;
      for (int s = 0; s < 512; s++) begin
        versions[s].delete();
      end
      for (int v = 0; v < 8; v++) begin
        tail_due[v]    = 0;
        open_packet[v] = 0;
        link_open[v]   = 0;
      end
      for (int i = 0; i < 8; i++) begin
        est_ring[i] = '0;
      end
      for (int i = 0; i < 4096; i++) begin
        lfsr_ring_cycle[i] = -1;
      end
      n_int           = 1;
      in_reset        = 1;
      powered         = 0;
      reset_fall      = 0;
      records_cleared = 1;
      lfsr_running    = 0;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cyc, message);
      $error("%s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Reset values of the core domain
    // ------------------------------------------------------------------------

    function void reset_state();
      enable   = 0;
      adaptive = 1;
      terminal = 0;
      own      = 0;
      count    = 512;
      errport  = 0;
      for (int v = 0; v < 8; v++) begin
        credit[v] = 16;
      end
      seed[0] = 16'hACE1;
      seed[1] = 16'h5EED;
      seed[2] = 16'hBEEF;
      clear_counters();
      status_drop = 0;
      status_ecc  = 0;
      status_hop  = 0;
      for (int v = 0; v < 8; v++) begin
        queue[v].delete();
        occupancy[v]   = 0;
        partner[v]     = 0;
        route_valid[v] = 0;
        route_poison[v] = 0;
        link_open[v]   = 0;
        watch[v]       = 0;
        body_waiting[v] = 0;
      end
      last_req_valid     = 0;
      last_req_front     = 0;
      last_granted_valid = 0;
      leaving.valid      = 0;
      last_rdy           = 0;
      rewinds.delete();
      for (int v = 0; v < 8; v++) begin
        retry_state[v] = RETRY_SEED;
        cut_waiting[v] = 0;
      end
      last_rewind_cycle = -10;
      withdrawn_cycle   = -10;
      idle_cycles       = 0;
      lfsr_checks.delete();
    endfunction

    function void clear_counters();
      flits_in     = 0;
      flits_out    = 0;
      heads        = 0;
      nonmin       = 0;
      ecc_corr     = 0;
      ecc_uncorr   = 0;
      parity_min   = 0;
      parity_max   = 0;
      drops        = 0;
      hop_err      = 0;
      no_route     = 0;
      discards     = 0;
      filler_tails = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset, told by the bench as rst_n changes
    // ------------------------------------------------------------------------

    // Requests stop as the reset falls, so heads still waiting are not timed
    function void core_reset_fall();
      in_reset        = 1;
      reset_fall      = cyc;
      records_cleared = 0;
      for (int v = 0; v < 8; v++) begin
        watch[v]        = 0;
        body_waiting[v] = 0;
        cut_waiting[v]  = 0;
      end
      rewinds.delete();
    endfunction

    function void core_reset_rise();
      in_reset     = 0;
      powered      = 1;
      lfsr_running = 1;
      for (int g = 0; g < 3; g++) begin
        lfsr[g] = seed[g];
      end
    endfunction

    // Both resets low together clear the open-packet records
    function void both_resets_low();
      records_cleared = 1;
      for (int v = 0; v < 8; v++) begin
        tail_due[v]    = 0;
        open_packet[v] = 0;
      end
    endfunction

    // Everything not granted is lost once the core is in reset
    function void enter_reset();
      for (int v = 0; v < 8; v++) begin
        if (open_packet[v] && !records_cleared) begin
          tail_due[v]  = 1;
          tail_port[v] = route_port[v];
          tail_vc[v]   = route_vc[v];
        end
        open_packet[v] = 0;
      end
      reset_state();
    endfunction

    function bit tails_outstanding();
      for (int v = 0; v < 8; v++) begin
        if (tail_due[v]) begin
          return 1;
        end
      end
      return leaving.valid && leaving.filler;
    endfunction

    // ------------------------------------------------------------------------
    // Route table versions
    // ------------------------------------------------------------------------

    // A table write may be seen from its command onwards, and the words it
    // replaces until the write is known to be complete.
    function void table_started(int word, logic [63:0] low, logic [63:0] high, longint start_cycle);
      version_t item;
      item.from_cycle  = start_cycle;
      item.until_cycle = FOREVER;
      item.entry       = low;
      versions[2 * word].push_back(item);
      item.entry       = high;
      versions[2 * word + 1].push_back(item);
    endfunction

    function void table_cancel(int word);
      void'(versions[2 * word].pop_back());
      void'(versions[2 * word + 1].pop_back());
    endfunction

    function void table_done(int word, longint done_cycle);
      for (int half = 0; half < 2; half++) begin
        int s;
        s = 2 * word + half;
        for (int k = 0; k < versions[s].size() - 1; k++) begin
          if (versions[s][k].until_cycle == FOREVER) begin
            versions[s][k].until_cycle = done_cycle;
          end
        end
        while (versions[s].size() > 1 && versions[s][0].until_cycle < done_cycle - 20000) begin
          void'(versions[s].pop_front());
        end
      end
    endfunction

    function void table_versions(int switch_number, longint low, longint high, ref logic [63:0] found[$]);
      found.delete();
      foreach (versions[switch_number][k]) begin
        if (versions[switch_number][k].from_cycle <= high && versions[switch_number][k].until_cycle >= low) begin
          found.push_back(versions[switch_number][k].entry);
        end
      end
    endfunction

    function logic [63:0] table_current(int switch_number);
      if (versions[switch_number].size() == 0) begin
        return '0;
      end
      return versions[switch_number][versions[switch_number].size() - 1].entry;
    endfunction

    // ------------------------------------------------------------------------
    // Generator mirror
    // ------------------------------------------------------------------------

    function bit seeds_zero();
      for (int g = 0; g < n_int; g++) begin
        if (seed[g] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void seed_written(int g, logic [15:0] value);
      seed[g] = value;
      lfsr[g] = value;
    endfunction

    function void lfsr_step();
      int slot;
      slot = int'(cyc % 4096);
      lfsr_ring_cycle[slot] = lfsr_running ? cyc : -1;
      for (int g = 0; g < 3; g++) begin
        lfsr_ring[g][slot] = int'(lfsr[g][8:0]);
        if (lfsr_running) begin
          lfsr[g] = lfsr_next(lfsr[g]);
        end
      end
    endfunction

    // The mirror may lead or lag the port by a few cycles after a reset or a
    // seed write, so a sample is accepted anywhere in a window around the head.
    function void lfsr_resolve();
      while (lfsr_checks.size() > 0 && lfsr_checks[0].high < cyc) begin
        lfsr_check_t item;
        bit          seen;
        item = lfsr_checks.pop_front();
        seen = 0;
        for (longint c = item.low; c <= item.high; c++) begin
          int slot;
          slot = int'(c % 4096);
          if (c >= 0 && lfsr_ring_cycle[slot] == c) begin
            for (int g = 0; g < n_int; g++) begin
              if (lfsr_ring[g][slot] == item.value) begin
                seen = 1;
              end
            end
          end
        end
        if (!seen) begin
          string where;
          where = "";
          for (int k = 0; k < 4096; k++) begin
            for (int g = 0; g < n_int; g++) begin
              if (lfsr_ring[g][k] == item.value && lfsr_ring_cycle[k] >= 0) begin
                where = {where, $sformatf(" %0d/%0d", lfsr_ring_cycle[k], g)};
              end
            end
          end
          fail($sformatf("intermediate %0d is not a recent generator sample (cycles %0d to %0d, seen at%s)",
                         item.value, item.low, item.high, where));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Head routing
    // ------------------------------------------------------------------------

    function bit estimates_stable(longint request_cycle);
      if (request_cycle < 5 || cyc - request_cycle > 3) begin
        return 0;
      end
      for (longint c = request_cycle - 4; c < request_cycle; c++) begin
        if (est_ring[c % 8] != est_ring[request_cycle % 8]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Checks a head on the crossbar against every allowed outcome, and returns
    // the poison that the rest of its packet carries.
    function bit check_head(flit_t f, leaving_t item, logic [511:0] xb_data, logic [15:0] xb_side,
                            ref bit took_nonmin);
      int           cls;
      int           in_hop;
      int           dest;
      int           dest_port;
      int           inter;
      bit           phase;
      bit           phase_resolved;
      int           target;
      bit           eject;
      int           hop;
      bit           overflow;
      int           kept_hop;
      int           out_vc;
      int           kept_vc;
      bit           stable;
      logic [767:0] est;
      logic [511:0] expect_data;
      logic [63:0]  dest_entries[$];
      bit           matched;
      string        rejection;
      bit           route_poison;
      string        what;

      cls       = int'(f.side[3]);
      in_hop    = int'(f.side[1:0]);
      dest      = int'(f.data[8:0]);
      dest_port = int'(f.data[14:9]);
      inter     = int'(f.data[23:15]);
      phase     = f.data[24];

      // Target and phase
      if (terminal) begin
        phase_resolved = 1;
        target         = dest;
      end else begin
        phase_resolved = phase || (inter == own);
        target         = phase_resolved ? dest : inter;
      end
      eject = (target == own);

      // Output VC. Ejecting heads and heads sent to the error port keep the
      // hop of the input VC, which is 0 at a terminal-facing port.
      kept_hop = terminal ? 0 : in_hop;
      overflow = !terminal && !eject && in_hop == 3;
      hop      = (terminal || eject) ? kept_hop : in_hop + 1;
      out_vc   = 4 * cls + hop;
      kept_vc  = 4 * cls + kept_hop;

      stable = estimates_stable(item.req_cycle);
      est    = est_ring[item.req_cycle % 8];

      matched      = 0;
      rejection    = "";
      route_poison = overflow;
      took_nonmin  = 0;
      what         = "";

      // Eject, and hop overflow to the error port
      if (eject || overflow) begin
        expect_data        = f.data;
        expect_data[24]    = phase_resolved;
        expect_data[31:25] = '0;
        matched = (item.port == (eject ? dest_port : errport)) && (xb_data == expect_data || f.ecc_double);
        what    = eject ? "eject" : "hop overflow";
        if (matched && item.vc != kept_vc) begin
          fail($sformatf("head of VC %0d left by %s on VC %0d, expected %0d", item.ivc, what, item.vc, kept_vc));
        end

        // Whether a failed read of the own entry counts is not stated
        if (eject && versions[target].size() != 0 && !parity_ok(table_current(target))) begin
          parity_max += 2;
        end
      end else begin
        table_versions(target, f.arrival - 2, f.arrival + 8, dest_entries);
        if (dest_entries.size() == 0) begin
          fail($sformatf("head to switch %0d uses a table entry that was never written", target));
          return 1;
        end
        foreach (dest_entries[k]) begin
          logic [63:0] entry;
          bit          dest_error;
          entry      = dest_entries[k];
          dest_error = !entry_usable(entry);

          // Error port
          if (dest_error && !matched) begin
            expect_data        = f.data;
            expect_data[24]    = phase_resolved;
            expect_data[31:25] = '0;
            if (item.port == errport && (xb_data == expect_data || f.ecc_double)) begin
              matched      = 1;
              route_poison = 1;
              what         = "error port";
              if (item.vc != kept_vc) begin
                fail($sformatf("head of VC %0d sent to the error port on VC %0d, expected %0d",
                               item.ivc, item.vc, kept_vc));
              end
              if (!parity_ok(entry)) begin
                parity_min += 2;
                parity_max += 2;
              end else begin
                no_route++;
              end
            end
          end

          // Minimal and non-minimal choices
          if (!dest_error && !matched) begin
            int p0;
            int p1;
            int w0;
            int w1;
            int winner;
            int w_min;
            int p_min;
            bit nonmin_offered;
            bit nonmin_better;
            int r_fixed;

            p0     = int'(entry[5:0]);
            p1     = int'(entry[17:12]);
            w0     = estimate(est, p0, cls) * hops_of(entry);
            w1     = estimate(est, p1, cls) * hops_of(entry);
            winner = (w1 < w0 || (w1 == w0 && p1 < p0)) ? 1 : 0;
            w_min  = winner ? w1 : w0;
            p_min  = winner ? p1 : p0;
            nonmin_offered = terminal && adaptive;

            // With every seed at zero each generator samples switch 0, so the
            // non-minimal candidate is known and the choice is fully decided.
            nonmin_better = 0;
            r_fixed       = 0;
            if (nonmin_offered && seeds_zero()) begin
              logic [63:0] r_entry;
              r_entry = table_current(0);
              if (0 < count && own != 0 && dest != 0 && entry_usable(r_entry)) begin
                nonmin_better = nonmin_wins(estimate(est, int'(r_entry[5:0]), cls) * (hops_of(r_entry) + 2),
                                            int'(r_entry[5:0]), w_min, p_min);
              end
            end

            // Minimal
            for (int path = 0; path < 2; path++) begin
              int          port;
              int          next;
              logic [511:0] candidate;
              port = path ? p1 : p0;
              next = path ? int'(entry[23:18]) : int'(entry[11:6]);
              candidate        = f.data;
              candidate[24]    = phase_resolved;
              if (terminal) begin
                candidate[23:15] = dest[8:0];
              end
              candidate[30:25] = next[5:0];
              candidate[31]    = (hops_of(entry) == 2);
              if (!matched && item.port == port && (xb_data == candidate || f.ecc_double)) begin
                if (stable && (path != winner || nonmin_better)) begin
                  rejection = {$sformatf("head of VC %0d took path %0d (port %0d, weight %0d)",
                                         item.ivc, path, port, path ? w1 : w0),
                               $sformatf(" over path %0d (weight %0d)%s", winner, w_min,
                                         nonmin_better ? " and a better non-minimal candidate" : "")};
                end else begin
                  matched = 1;
                  what    = "minimal";
                  if (stable) begin
                    stat_choices_decided++;
                  end
                end
              end
            end

            // Non-minimal, named by the rewritten INTER field
            if (!matched && nonmin_offered && xb_data[24] == 1'b0) begin
              int          r;
              logic [63:0] r_entries[$];
              r = int'(xb_data[23:15]);
              if (r < count && r != own && r != dest) begin
                table_versions(r, f.arrival - 2, item.req_cycle, r_entries);
                foreach (r_entries[j]) begin
                  logic [511:0] candidate;
                  logic [63:0]  r_entry;
                  r_entry = r_entries[j];
                  candidate        = f.data;
                  candidate[23:15] = r[8:0];
                  candidate[24]    = 1'b0;
                  candidate[30:25] = r_entry[11:6];
                  candidate[31]    = (hops_of(r_entry) == 2);
                  if (!matched && entry_usable(r_entry) && item.port == int'(r_entry[5:0])
                      && (xb_data == candidate || f.ecc_double)) begin
                    int w_nonmin;
                    w_nonmin = estimate(est, int'(r_entry[5:0]), cls) * (hops_of(r_entry) + 2);
                    if (seeds_zero() && r != 0) begin
                      fail($sformatf("intermediate %0d taken while every seed is zero", r));
                    end
                    if (stable && !nonmin_wins(w_nonmin, int'(r_entry[5:0]), w_min, p_min)) begin
                      rejection = {$sformatf("head of VC %0d took intermediate %0d (port %0d, weight %0d)",
                                             item.ivc, r, int'(r_entry[5:0]), w_nonmin),
                                   $sformatf(" over minimal port %0d (weight %0d)", p_min, w_min)};
                      continue;
                    end

                    // The sample was taken at the first evaluation, which lies
                    // between the arrival and the first certain presentation
                    if (!seeds_zero()) begin
                      lfsr_check_t check;
                      check.high = (f.first_definite >= 0 ? f.first_definite : item.req_cycle) + 32;
                      check.low  = f.arrival - 16;
                      if (check.low < check.high - 4000) begin
                        check.low = check.high - 4000;
                      end
                      check.value = r;
                      lfsr_checks.push_back(check);
                    end
                    matched     = 1;
                    took_nonmin = 1;
                    what        = "non-minimal";
                    stat_nonmin_seen++;
                  end
                end
              end
            end
          end
        end
      end

      // Failed table reads. Intermediate reads are exact only with every seed
      // at zero, since the bench cannot see which samples a head took.
      if (!eject) begin
        if (f.dest_flip) begin
          parity_min += 1;
          parity_max += 1;
        end
        if (!seeds_zero()) begin
          parity_max += n_int;
        end else if (!parity_ok(table_current(0))) begin
          parity_max += n_int;
          if (terminal && adaptive && what != "error port" && 0 < count && own != 0 && dest != 0) begin
            parity_min += n_int;
          end
        end
      end else if (!seeds_zero() || !parity_ok(table_current(0))) begin
        parity_max += n_int;
      end

      if (!matched && rejection != "") begin
        fail(rejection);
      end else if (!matched) begin
        fail({$sformatf("head of VC %0d (dest %0d, inter %0d, phase %0d, class %0d)",
                        item.ivc, dest, inter, phase, cls),
              $sformatf(" left on port %0d VC %0d as %h, and no valid route explains it",
                        item.port, item.vc, xb_data[31:0])});
      end else if ((what == "minimal" || what == "non-minimal") && item.vc != out_vc) begin
        fail($sformatf("head of VC %0d requested VC %0d, expected %0d", item.ivc, item.vc, out_vc));
      end
      if (overflow) begin
        hop_err++;
        status_hop = 1;
      end
      stat_heads_checked++;
      return route_poison;
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle
    // ------------------------------------------------------------------------

    function void step(pins_t p);
      bit           left_vc_valid;
      int           left_vc;
      logic [511:0] expect_data;
      logic [15:0]  expect_side;

      est_ring[cyc % 8] = p.est;
      lfsr_step();
      lfsr_resolve();
      left_vc_valid = 0;
      left_vc       = 0;

      // No transfer on any port while the core is in reset. Outputs are not
      // judged before the first reset has acted, since a netlist starts at random.
      if (!powered && cyc < 8) begin
        cyc++;
        return;
      end
      if (in_reset && cyc == reset_fall + 8) begin
        if (leaving.valid) begin
          fail("a granted flit did not leave before the core entered reset");
        end
        enter_reset();
      end
      if (in_reset && cyc >= reset_fall + 8) begin
        if (p.req_valid || p.xb_valid || p.lnk_rdy || p.lnk_crd != 0) begin
          fail($sformatf("port active in core reset: req %0d xb %0d rdy %0d crd %b",
                         p.req_valid, p.xb_valid, p.lnk_rdy, p.lnk_crd));
        end
        last_rdy = 0;
        cyc++;
        return;
      end

      // Crossbar output
      if (leaving.valid) begin
        if (!p.xb_valid) begin
          fail($sformatf("flit of VC %0d granted but not on the crossbar", leaving.ivc));
        end else if (leaving.filler) begin
          expect_side      = '0;
          expect_side[2:0] = leaving.vc[2:0];
          expect_side[3]   = leaving.vc[2];
          expect_side[5]   = 1'b1;
          expect_side[6]   = 1'b1;
          if (p.xb_flit != '0 || p.xb_side != expect_side) begin
            fail($sformatf("poisoned tail of VC %0d: side %h, expected %h", leaving.ivc, p.xb_side, expect_side));
          end
          filler_tails++;
          stat_filler_seen++;
        end else begin
          flit_t f;
          bit    poison;
          bit    took_nonmin;
          f = leaving.flit;
          if (f.side[4]) begin
            route_poison[leaving.ivc] = check_head(f, leaving, p.xb_flit, p.xb_side, took_nonmin);
            heads++;
            if (took_nonmin) begin
              nonmin++;
            end
          end else if (!f.ecc_double && p.xb_flit != f.data) begin
            fail($sformatf("body flit of VC %0d changed: %h, expected %h", leaving.ivc,
                           p.xb_flit[63:0], f.data[63:0]));
          end
          poison = f.side[6] || route_poison[leaving.ivc] || f.ecc_double;
          if (f.side[6]) begin
            stat_link_poison++;
          end
          expect_side      = '0;
          expect_side[2:0] = leaving.vc[2:0];
          expect_side[3]   = f.side[3];
          expect_side[4]   = f.side[4];
          expect_side[5]   = f.side[5];
          expect_side[6]   = poison;
          if (p.xb_side != expect_side) begin
            fail($sformatf("flit of VC %0d left with side %h, expected %h", leaving.ivc, p.xb_side, expect_side));
          end
          flits_out++;
          if (f.ecc_double) begin
            ecc_uncorr++;
            status_ecc = 1;
            stat_ecc_seen++;
          end else if (f.ecc_single) begin
            ecc_corr++;
            stat_ecc_seen++;
          end
          left_vc_valid = 1;
          left_vc       = leaving.ivc;
        end
      end else if (p.xb_valid) begin
        fail($sformatf("crossbar flit with no grant: side %h", p.xb_side));
      end
      leaving.valid = 0;

      // Grant of the previous request
      last_granted_valid = 0;
      if (last_req_valid && p.gnt) begin
        retry_state[last_req_ivc] = RETRY_SEED;
      end else if (last_req_valid && !tail_due[last_req_ivc]) begin
        note_refusal(last_req_ivc);
      end
      if (last_req_valid && p.gnt) begin
        int v;
        v = last_req_ivc;
        last_granted_valid = 1;
        last_granted_ivc   = v;
        leaving.valid      = 1;
        leaving.ivc        = v;
        leaving.port       = last_req_port;
        leaving.vc         = last_req_vc;
        leaving.req_cycle  = cyc - 1;
        leaving.filler     = 0;
        if (tail_due[v]) begin
          if (last_req_head || !last_req_tail || last_req_port != tail_port[v] || last_req_vc != tail_vc[v]) begin
            fail({$sformatf("poisoned tail of VC %0d requested port %0d VC %0d head %0d tail %0d,",
                            v, last_req_port, last_req_vc, last_req_head, last_req_tail),
                  $sformatf(" expected port %0d VC %0d", tail_port[v], tail_vc[v])});
          end
          leaving.filler = 1;
          tail_due[v]    = 0;
        end else if (queue[v].size() == 0) begin
          fail($sformatf("grant of VC %0d with no flit stored", v));
          leaving.valid = 0;
        end else begin
          flit_t f;
          f = queue[v].pop_front();
          leaving.flit = f;
          if (last_req_head != f.side[4] || last_req_tail != f.side[5]) begin
            fail($sformatf("granted request of VC %0d has head %0d tail %0d, next flit has head %0d tail %0d",
                           v, last_req_head, last_req_tail, f.side[4], f.side[5]));
          end
          if (f.side[4]) begin
            route_valid[v] = 1;
            route_port[v]  = last_req_port;
            route_vc[v]    = last_req_vc;
          end else if (!route_valid[v] || route_port[v] != last_req_port || route_vc[v] != last_req_vc) begin
            fail($sformatf("body of VC %0d requested port %0d VC %0d, its head took port %0d VC %0d",
                           v, last_req_port, last_req_vc, route_port[v], route_vc[v]));
          end
          open_packet[v] = !f.side[5];
        end
      end else if (last_req_valid) begin
        stat_refused++;
        if (last_req_front && last_req_head && queue[last_req_ivc].size() != 0) begin
          queue[last_req_ivc][0].refused = 1;
        end
      end

      // Link transfer. A body or tail with no open packet on its VC is
      // discarded and its credit comes back.
      if (p.lnk_valid && p.lnk_rdy) begin
        int v;
        v = int'(p.lnk_side[2:0]);
        if (partner[v] == 0) begin
          drops++;
          status_drop = 1;
        end else if (!p.lnk_side[4] && !link_open[v]) begin
          partner[v]--;
          discards++;
          stat_discarded++;
        end else begin
          flit_t f;
          partner[v]--;
          link_open[v] = !p.lnk_side[5];
          f.data       = p.lnk_flit;
          f.side       = p.lnk_side;
          f.arrival    = cyc;
          f.ecc_single = p.lnk_ecc_single;
          f.ecc_double = p.lnk_ecc_double;
          f.dest_flip  = p.lnk_dest_flip;
          f.presented      = 0;
          f.refused        = 0;
          f.first_marked   = -1;
          f.first_definite = -1;
          f.first_port     = -1;
          if (f.side[4] && queue[v].size() == 0 && !tail_due[v] && !in_reset) begin
            watch[v]         = 1;
            watch_arrival[v] = cyc;
          end
          if (body_watch && !f.side[4] && queue[v].size() == 0 && open_packet[v] && !in_reset) begin
            body_waiting[v] = 1;
            body_arrival[v] = cyc;
          end
          if (!f.side[4] && queue[v].size() == 0 && open_packet[v] && !in_reset && !tail_due[v]) begin
            cut_waiting[v] = 1;
            cut_arrival[v] = cyc;
          end
          queue[v].push_back(f);
          occupancy[v]++;
          flits_in++;
        end
      end

      // Credit return
      if (p.lnk_rdy) begin
        if (!last_rdy && p.lnk_crd != 0) begin
          fail("credits returned in the cycle in which lnk_rdy_o rose");
        end
        if (!last_rdy && tails_outstanding()) begin
          fail("lnk_rdy_o rose before the poisoned tails left");
        end
        if (!last_rdy && slots_held() != 0) begin
          fail($sformatf("lnk_rdy_o rose with %0d slots occupied", slots_held()));
        end
        for (int v = 0; v < 8; v++) begin
          if (p.lnk_crd[v]) begin
            partner[v]++;
          end
          if (partner[v] > credit[v]) begin
            fail($sformatf("partner holds %0d credits of VC %0d, CREDIT is %0d", partner[v], v, credit[v]));
          end
          if (partner[v] + occupancy[v] > credit[v]) begin
            fail($sformatf("VC %0d: %0d credits held and %0d slots occupied exceed CREDIT %0d",
                           v, partner[v], occupancy[v], credit[v]));
          end
        end
      end else begin
        if (p.lnk_crd != 0) begin
          fail($sformatf("credits %b returned while lnk_rdy_o is low", p.lnk_crd));
        end
        for (int v = 0; v < 8; v++) begin
          partner[v] = 0;
        end
      end
      last_rdy = p.lnk_rdy;

      // Request
      if (p.req_valid) begin
        int v;
        bit front;
        int named_index;
        v = int'(p.req_ivc);
        if (p.req_rpt && !p.req_head) begin
          fail($sformatf("repeat request of VC %0d is not a head", v));
        end
        if (p.req_rpt && last_req_valid && last_req_ivc == v) begin
          fail($sformatf("repeat head of VC %0d presented right after another request of its VC", v));
        end
        if (tail_due[v] && last_req_valid && last_req_ivc == v) begin
          fail($sformatf("poisoned tail of VC %0d presented again before its answer", v));
        end

        // The request names the oldest flit of v unless v's previous request,
        // just refused, was presented ahead of the refusal being known.
        front = !(last_req_valid && last_req_ivc == v && !last_granted_valid) && queue[v].size() != 0;
        if (front && p.req_head && queue[v][0].side[4]) begin
          if ((queue[v][0].refused || queue[v][0].first_definite >= 0) && !p.req_rpt) begin
            fail($sformatf("head of VC %0d presented again without the repeat bit", v));
          end
          if (!queue[v][0].presented && p.req_rpt) begin
            fail($sformatf("head of VC %0d marked repeat on its first presentation", v));
          end
          queue[v][0].presented = 1;
          if (queue[v][0].first_marked < 0) begin
            queue[v][0].first_marked = cyc;
          end
          if (queue[v][0].first_definite < 0) begin
            queue[v][0].first_definite = cyc;
          end
        end else if (p.req_head) begin
          for (int k = 0; k < 2 && k < queue[v].size(); k++) begin
            queue[v][k].presented = 1;
            if (queue[v][k].first_marked < 0) begin
              queue[v][k].first_marked = cyc;
            end
          end
        end
        // A head keeps its intermediates from its first evaluation, so with
        // the estimates held every presentation must request the same port
        named_index = front ? 0 : 1;
        if (p.req_head && !tail_due[v] && queue[v].size() > named_index) begin
          flit_t named_flit;
          named_flit = queue[v][named_index];
          if (named_flit.side[4] && named_flit.first_port < 0) begin
            queue[v][named_index].first_port = int'(p.req_port);
          end else if (named_flit.side[4] && fixed_choice && int'(p.req_port) != named_flit.first_port) begin
            fail($sformatf("head of VC %0d presented again for port %0d, first for port %0d, with the estimates held",
                           v, p.req_port, named_flit.first_port));
          end
        end

        // A flit already granted is never presented again, so the request
        // names the oldest flit, or the one after it when presented early
        if (!tail_due[v] && queue[v].size() != 0) begin
          bit named;
          named = (queue[v][0].side[5:4] == {p.req_tail, p.req_head});
          if (!front && queue[v].size() > 1) begin
            named |= (queue[v][1].side[5:4] == {p.req_tail, p.req_head});
          end
          if (!named) begin
            fail($sformatf("request of VC %0d (head %0d tail %0d) names no flit that may be presented",
                           v, p.req_head, p.req_tail));
          end
        end
        last_req_front = front;
        if (!tail_due[v] && queue[v].size() == 0
            && !(p.req_rpt && last_granted_valid && last_granted_ivc == v)) begin
          fail($sformatf("request of VC %0d with no flit waiting", v));
        end
        if (body_waiting[v] && !p.req_head) begin
          body_waiting[v] = 0;
          stat_body_watched++;
        end
        if (watch[v] && p.req_head) begin
          longint latency;
          latency = cyc - watch_arrival[v];
          watch[v] = 0;
          last_latency[v] = latency;
          if (latency > stat_max_latency) begin
            stat_max_latency = latency;
          end
        end
      end
      for (int v = 0; v < 8; v++) begin
        if (watch[v] && cyc - watch_arrival[v] >= 6) begin
          fail($sformatf("head of VC %0d on the link in cycle %0d not presented within 6 cycles",
                         v, watch_arrival[v]));
          watch[v] = 0;
        end
        if (body_waiting[v] && cyc - body_arrival[v] >= 2) begin
          fail($sformatf("body of VC %0d on the link in cycle %0d, its head granted, not presented in cycle 2",
                         v, body_arrival[v]));
          body_waiting[v] = 0;
        end
      end
      check_slot(p);
      if (!p.req_valid) begin
        last_req_front = 0;
      end
      last_req_valid = p.req_valid;
      last_req_ivc   = int'(p.req_ivc);
      last_req_head  = p.req_head;
      last_req_tail  = p.req_tail;
      last_req_rpt   = p.req_rpt;
      last_req_port  = int'(p.req_port);
      last_req_vc    = int'(p.req_vc);

      // Slot freed once its flit has left
      if (left_vc_valid) begin
        occupancy[left_vc]--;
      end
      cyc++;
    endfunction

    // ------------------------------------------------------------------------
    // Re-presentation after a refusal
    // ------------------------------------------------------------------------

    // The request of cycle cyc-1 was refused. It rewinds its VC unless rule 1
    // withdrew it, which is the case right after a rewinding refusal of the
    // same VC. The flit is due 7 + b cycles after its refused request, b
    // being bit 0 of the VC's retry generator, which then steps.
    function void note_refusal(int v);
      rewind_t item;
      if (in_reset || (last_rewind_cycle == cyc - 2 && last_rewind_vc == v)) begin
        return;
      end
      item.vc       = v;
      item.refused  = cyc - 1;
      item.due      = cyc - 1 + 7 + int'(retry_state[v][0]);
      item.reported = 0;
      retry_state[v]    = lfsr_next(retry_state[v]);
      rewinds.push_back(item);
      last_rewind_cycle = cyc - 1;
      last_rewind_vc    = v;
      withdrawn_cycle   = cyc;
      withdrawn_vc      = v;
      stat_rewinds++;
    endfunction

    function longint rewind_due(int v);
      foreach (rewinds[k]) begin
        if (rewinds[k].vc == v) begin
          return rewinds[k].due;
        end
      end
      return -1;
    endfunction

    // The request slot of this cycle. A rewound flit must not come back
    // before its due cycle. From then on it takes the slot unless a head in
    // its first evaluation (a head without the repeat bit) or an older
    // rewound flit does, and rewound flits go in the order of their
    // refusals. A slot may stay empty only while no flit is ready, which the
    // model knows for a due rewound flit, for a cut-through body in its
    // cycle 2, and for a stored flit that arrived 8 or more cycles ago on a
    // VC with nothing refused, once three slots in a row are empty.
    function void check_slot(pins_t p);
      int     v;
      int     index;
      int     oldest;
      bit     again;
      string  taken;

      v     = int'(p.req_ivc);
      index = -1;
      if (p.req_valid && !(withdrawn_cycle == cyc && withdrawn_vc == v)) begin
        foreach (rewinds[k]) begin
          if (index < 0 && rewinds[k].vc == v) begin
            index = k;
          end
        end
      end
      again = (index >= 0);
      if (in_reset) begin
        if (again) begin
          rewinds.delete(index);
        end
        return;
      end

      if (again && cyc < rewinds[index].due) begin
        fail($sformatf("VC %0d presented again in cycle %0d, %0d cycles after its refused request, due after %0d",
                       v, cyc, cyc - rewinds[index].refused, rewinds[index].due - rewinds[index].refused));
      end
      oldest = -1;
      foreach (rewinds[k]) begin
        if (oldest < 0 && rewinds[k].due <= cyc && !rewinds[k].reported) begin
          oldest = k;
        end
      end
      if (oldest >= 0 && !(again && index == oldest) && !(p.req_valid && p.req_head && !p.req_rpt)) begin
        if (!p.req_valid) begin
          taken = "was left empty";
        end else if (again) begin
          taken = $sformatf("went to the rewound flit of VC %0d, refused later in cycle %0d", v,
                            rewinds[index].refused);
        end else begin
          taken = $sformatf("went to VC %0d (head %0d repeat %0d)", v, p.req_head, p.req_rpt);
        end
        fail($sformatf("slot of cycle %0d %s while VC %0d, refused in cycle %0d, was due in cycle %0d",
                       cyc, taken, rewinds[oldest].vc, rewinds[oldest].refused, rewinds[oldest].due));
        rewinds[oldest].reported = 1;
      end
      if (again) begin
        if (cyc > rewinds[index].due) begin
          stat_rewinds_late++;
        end
        rewinds.delete(index);
      end

      // Cut-through bodies in their cycle 2
      for (int w = 0; w < 8; w++) begin
        if (cut_waiting[w] && cyc >= cut_arrival[w] + 2) begin
          cut_waiting[w] = 0;
          if (!p.req_valid) begin
            fail($sformatf("slot of cycle %0d left empty in cycle 2 of the cut-through body of VC %0d", cyc, w));
          end
        end
      end

      // Stored flits
      idle_cycles = p.req_valid ? 0 : idle_cycles + 1;
      if (idle_cycles == 3 && !tails_outstanding()) begin
        for (int w = 0; w < 8; w++) begin
          if (queue[w].size() != 0 && queue[w][0].arrival <= cyc - 8 && rewind_due(w) < 0) begin
            fail($sformatf("slots of cycles %0d to %0d left empty while VC %0d holds %0d flits, the oldest from cycle %0d",
                           cyc - 2, cyc, w, queue[w].size(), queue[w][0].arrival));
            break;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Quiescence
    // ------------------------------------------------------------------------

    function bit drained();
      if (leaving.valid || last_req_valid) begin
        return 0;
      end
      for (int v = 0; v < 8; v++) begin
        if (queue[v].size() != 0 || tail_due[v]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int slots_held();
      int held;
      held = 0;
      for (int v = 0; v < 8; v++) begin
        held += occupancy[v];
      end
      return held;
    endfunction

    function bit credits_home();
      for (int v = 0; v < 8; v++) begin
        if (partner[v] != credit[v]) begin
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

endpackage
