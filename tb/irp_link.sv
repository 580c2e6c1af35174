// ============================================================================
// irp_link.sv
// Link partner traffic source and random numbers
// ============================================================================

`timescale 1ns / 1ps

package irp_link_pkg;

  import irp_ref_pkg::*;

  typedef struct {
    logic [511:0] data;
    logic [15:0]  side;
    bit           ecc_single;
    bit           ecc_double;
    logic [575:0] ecc_mask;
    bit           dest_flip;
    logic [127:0] dest_mask;
    bit           ignore_credit;
  } tx_t;

  class irp_link;

    irp_ref          sb;
    longint unsigned random_state;

    // Flits waiting to be sent, one queue per VC, whole packets in order
    tx_t        tx[8][$];
    int         next_vc;
    int         link_permille;
    logic [7:0] link_mask;

    // VC to send on in each coming cycle, -1 for none. While it runs it
    // replaces the choice below, the mask included.
    int         script[$];

    // Automatic traffic
    bit         feed_on;
    logic [7:0] feed_mask;
    int         feed_min;
    int         feed_max;
    int         feed_depth;
    int         eject_permille;
    int         poison_permille;
    int         dest_low;
    int         dest_high;

    function new(irp_ref scoreboard, int seed);
      sb              = scoreboard;
      random_state    = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
      next_vc         = 0;
      link_permille   = 1000;
      link_mask       = 8'hff;
      script.delete();
      feed_on         = 0;
      feed_mask       = 8'hff;
      feed_min        = 1;
      feed_max        = 8;
      feed_depth      = 3;
      eject_permille  = 50;
      poison_permille = 0;
      dest_low        = 0;
      dest_high       = -1;
      for (int v = 0; v < 8; v++) begin
        tx[v].delete();
      end
      repeat (4) begin
        void'(rand32());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function int unsigned rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return int'(random_state[40:9]);
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return (rand32() % 1000) < permille;
    endfunction

    function logic [511:0] rand512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32 * i +: 32] = rand32();
      end
      return value;
    endfunction

    function logic [767:0] random_estimates(int top);
      logic [767:0] value;
      for (int i = 0; i < 128; i++) begin
        value[6 * i +: 6] = 6'(rand_range(0, top));
      end
      return value;
    endfunction

    function logic [63:0] random_entry(int bad_permille);
      int p0;
      int p1;
      p0 = rand_range(0, 63);
      p1 = rand_range(0, 63);
      if (chance(bad_permille)) begin
        return make_entry(p0, rand_range(0, 63), p1, rand_range(0, 63), chance(500) ? 0 : 3, 0);
      end
      return make_entry(p0, rand_range(0, 63), p1, rand_range(0, 63), rand_range(1, 2), 0);
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    function bit tx_empty();
      for (int v = 0; v < 8; v++) begin
        if (tx[v].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void clear();
      for (int v = 0; v < 8; v++) begin
        tx[v].delete();
      end
    endfunction

    function tx_t blank();
      tx_t item;
      item.data          = '0;
      item.side          = '0;
      item.ecc_single    = 0;
      item.ecc_double    = 0;
      item.ecc_mask      = '0;
      item.dest_flip     = 0;
      item.dest_mask     = '0;
      item.ignore_credit = 0;
      return item;
    endfunction

    // Reserved sideband bits are sent random, since the port must ignore them
    function void queue_packet(int v, int length, int dest, int dest_port, int inter, bit phase);
      for (int i = 0; i < length; i++) begin
        tx_t item;
        item           = blank();
        item.data      = rand512();
        item.side      = 16'(rand32()) & 16'hff80;
        item.side[2:0] = v[2:0];
        item.side[3]   = v[2];
        item.side[4]   = (i == 0);
        item.side[5]   = (i == length - 1);
        item.side[6]   = chance(poison_permille);
        if (i == 0) begin
          item.data[8:0]   = dest[8:0];
          item.data[14:9]  = dest_port[5:0];
          item.data[23:15] = inter[8:0];
          item.data[24]    = phase;
        end
        tx[v].push_back(item);
      end
    endfunction

    // Keeps, on each VC, only the rest of a packet whose head has been sent,
    // and returns how many flits that is
    function int keep_cut();
      int kept;
      kept = 0;
      for (int v = 0; v < 8; v++) begin
        int length;
        length = 0;
        while (length < tx[v].size() && !tx[v][length].side[4]) begin
          length++;
        end
        while (tx[v].size() > length) begin
          void'(tx[v].pop_back());
        end
        kept += length;
      end
      return kept;
    endfunction

    function void queue_flit(logic [511:0] data, logic [15:0] side);
      tx_t item;
      item      = blank();
      item.data = data;
      item.side = side;
      tx[int'(side[2:0])].push_back(item);
    endfunction

    // A head on hop 3 at a network-facing port that does not eject goes to
    // the error port on hop overflow. It is kept to usable destination
    // entries, because whether NO_ROUTE and PARITY also count it is not
    // stated.
    function void pick_route(int v, output int dest, output int inter, output bit phase);
      int high;
      int target;
      high = (dest_high >= 0) ? dest_high : sb.count - 1;
      for (int attempt = 0; attempt < 20; attempt++) begin
        dest  = rand_range(dest_low, high);
        inter = rand_range(0, sb.count - 1);
        phase = chance(500);
        if (chance(eject_permille)) begin
          dest = sb.own;
        end
        if (!sb.terminal && !phase && chance(300)) begin
          inter = sb.own;
        end
        target = (sb.terminal || phase || inter == sb.own) ? dest : inter;
        if (sb.terminal || v % 4 != 3 || target == sb.own || entry_usable(sb.table_current(target))) begin
          return;
        end
      end
      dest  = sb.own;
      phase = 1;
    endfunction

    function void queue_random_packet(int v);
      int dest;
      int inter;
      bit phase;
      pick_route(v, dest, inter, phase);
      queue_packet(v, rand_range(feed_min, feed_max), dest, rand_range(0, 63), inter, phase);
    endfunction

    // ------------------------------------------------------------------------
    // VC to send on in this cycle, or -1
    // ------------------------------------------------------------------------

    function int choose(bit open);
      int chosen;
      if (feed_on) begin
        for (int v = 0; v < 8; v++) begin
          if (feed_mask[v]) begin
            while (tx[v].size() < feed_depth) begin
              queue_random_packet(v);
            end
          end
        end
      end
      chosen = -1;
      if (script.size() != 0) begin
        int v;
        v = script.pop_front();
        if (open && v >= 0 && tx[v].size() != 0 && (sb.partner[v] > 0 || tx[v][0].ignore_credit)) begin
          chosen = v;
        end
        return chosen;
      end
      if (open && chance(link_permille)) begin
        for (int k = 0; k < 8; k++) begin
          int v;
          v = (next_vc + k) % 8;
          if (chosen < 0 && link_mask[v] && tx[v].size() != 0
              && (sb.partner[v] > 0 || tx[v][0].ignore_credit)) begin
            chosen  = v;
            next_vc = v + 1;
          end
        end
      end
      return chosen;
    endfunction

  endclass

endpackage
