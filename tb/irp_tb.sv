// ============================================================================
// irp_tb.sv
// Self-checking testbench of the input port
// ============================================================================

// Runs, in the form of bench.plusargs
//   "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
//                "+test=reset_core", "+test=reset_apb", "+test=table", "+test=ecc",
//                "+test=parity", "+test=credit", "+test=nonmin", "+test=refuse",
//                "+test=latency", "+test=order", "+test=parity_burst", "+test=credit_edge",
//                "+test=table_reset", "+test=resets", "+test=retry"]

// The scoreboard checks an adaptive choice as a set. It cannot see which
// generator samples a head took, so with nonzero seeds it cannot tell whether
// a minimal choice should have lost to a non-minimal candidate. Every choice
// it does check must be a valid candidate, and with the estimates held for the
// head's evaluation window the winner of the minimal pair and any non-minimal
// winner are checked against the compare tree. With every seed at zero the
// generators sample switch 0 only, and the choice is decided completely.

`timescale 1ns / 1ps

module irp_tb;

  import irp_ref_pkg::*;
  import irp_link_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] SWITCH     = 12'h004;
  localparam logic [11:0] ERRPORT    = 12'h008;
  localparam logic [11:0] CREDIT0    = 12'h010;
  localparam logic [11:0] CREDIT1    = 12'h014;
  localparam logic [11:0] SEED0      = 12'h020;
  localparam logic [11:0] TBL_INDEX  = 12'h030;
  localparam logic [11:0] TBL_DATA0  = 12'h034;
  localparam logic [11:0] TBL_CMD    = 12'h044;
  localparam logic [11:0] STATUS     = 12'h050;
  localparam logic [11:0] FLITS_IN   = 12'h080;
  localparam logic [11:0] FLITS_OUT  = 12'h084;
  localparam logic [11:0] HEADS      = 12'h088;
  localparam logic [11:0] NONMIN     = 12'h08C;
  localparam logic [11:0] ECC_CORR   = 12'h090;
  localparam logic [11:0] ECC_UNCORR = 12'h094;
  localparam logic [11:0] PARITY     = 12'h098;
  localparam logic [11:0] DROPS      = 12'h09C;
  localparam logic [11:0] HOP_ERR    = 12'h0A0;
  localparam logic [11:0] NO_ROUTE   = 12'h0A4;
  localparam logic [11:0] DISCARDS   = 12'h0A8;
  localparam logic [11:0] ID         = 12'h0FC;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period = 1.0;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  // pclk starts at an odd phase so its edges never line up with clk
  initial begin
    #1.37;
    forever begin
      #2.5 pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n          = 1'b0;
  logic         presetn        = 1'b0;
  logic         lnk_valid_i    = 1'b0;
  logic [511:0] lnk_flit_i     = '0;
  logic [15:0]  lnk_side_i     = '0;
  logic [7:0]   lnk_crd_o;
  logic         lnk_rdy_o;
  logic [767:0] est_i          = '0;
  logic         sa_req_valid_o;
  logic [5:0]   sa_req_port_o;
  logic [2:0]   sa_req_vc_o;
  logic [2:0]   sa_req_ivc_o;
  logic         sa_req_head_o;
  logic         sa_req_tail_o;
  logic         sa_req_rpt_o;
  logic         sa_gnt_i;
  logic         xb_valid_o;
  logic [511:0] xb_flit_o;
  logic [15:0]  xb_side_o;
  logic         apb_psel_i     = 1'b0;
  logic         apb_penable_i  = 1'b0;
  logic         apb_pwrite_i   = 1'b0;
  logic [11:0]  apb_paddr_i    = '0;
  logic [31:0]  apb_pwdata_i   = '0;
  logic [31:0]  apb_prdata_o;
  logic         apb_pready_o;
  logic         apb_pslverr_o;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  irp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lnk_valid_i    (lnk_valid_i),
    .lnk_flit_i     (lnk_flit_i),
    .lnk_side_i     (lnk_side_i),
    .lnk_crd_o      (lnk_crd_o),
    .lnk_rdy_o      (lnk_rdy_o),
    .est_i          (est_i),
    .sa_req_valid_o (sa_req_valid_o),
    .sa_req_port_o  (sa_req_port_o),
    .sa_req_vc_o    (sa_req_vc_o),
    .sa_req_ivc_o   (sa_req_ivc_o),
    .sa_req_head_o  (sa_req_head_o),
    .sa_req_tail_o  (sa_req_tail_o),
    .sa_req_rpt_o   (sa_req_rpt_o),
    .sa_gnt_i       (sa_gnt_i),
    .xb_valid_o     (xb_valid_o),
    .xb_flit_o      (xb_flit_o),
    .xb_side_o      (xb_side_o),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel_i     (apb_psel_i),
    .apb_penable_i  (apb_penable_i),
    .apb_pwrite_i   (apb_pwrite_i),
    .apb_paddr_i    (apb_paddr_i),
    .apb_pwdata_i   (apb_pwdata_i),
    .apb_prdata_o   (apb_prdata_o),
    .apb_pready_o   (apb_pready_o),
    .apb_pslverr_o  (apb_pslverr_o),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  irp_alloc u_alloc (
    .clk       (clk),
    .req_valid (sa_req_valid_o),
    .req_ivc   (sa_req_ivc_o),
    .req_head  (sa_req_head_o),
    .req_tail  (sa_req_tail_o),
    .req_rpt   (sa_req_rpt_o),
    .gnt       (sa_gnt_i)
  );

  // ==========================================================================
  // Pin drivers
  // ==========================================================================

  // Processes and test sequences set these copies, never the pins. Verilator
  // 5.046 does not re-evaluate a continuous assignment whose operands are
  // written only from class methods, so a netlist gate fed by pins alone
  // (scan_mode & ~rst_n) kept its time-0 value. The copy runs in module scope
  // in the same time step. It stays a process with its own event control,
  // because Verilator turns always @(x) y = x into a continuous assignment.
  logic         rst_n_drive     = 1'b0;
  logic         presetn_drive   = 1'b0;
  logic         scan_mode_drive = 1'b0;
  logic [767:0] est_drive       = '0;

  initial begin
    forever begin
      @(rst_n_drive or presetn_drive or scan_mode_drive or est_drive);
      rst_n     = rst_n_drive;
      presetn   = presetn_drive;
      scan_mode = scan_mode_drive;
      est_i     = est_drive;
    end
  end

  // ==========================================================================
  // Scoreboard and random numbers
  // ==========================================================================

  irp_ref  sb   = new();
  irp_link link = new(sb, 1);

  string test_name = "workload";
  int    seed      = 1;

  // ==========================================================================
  // Link partner
  // ==========================================================================

  bit           drive_valid     = 0;
  int           drive_vc        = 0;
  tx_t          drive_item;
  int           closed_flits    = 0;
  int           dest_flip_timer = 0;
  logic [127:0] dest_flip_word  = '0;

  always @(negedge clk) begin
    int chosen;

    // Destination copy fault, armed one cycle after the head is driven
    if (dest_flip_timer > 0) begin
      dest_flip_timer--;
      if (dest_flip_timer == 5) begin
        irp_fault_pkg::rt_read_flip[0] = dest_flip_word;
      end
      if (dest_flip_timer == 0) begin
        irp_fault_pkg::rt_read_flip[0] = '0;
      end
    end

    // The pin follows rst_n_drive one delta later, and a reset written at
    // this edge must close the link at once
    chosen      = link.choose(rst_n_drive && lnk_rdy_o);
    drive_valid = (chosen >= 0);
    if (drive_valid) begin
      drive_vc    = chosen;
      drive_item  = link.tx[chosen][0];
      lnk_valid_i = 1'b1;
      lnk_flit_i  = drive_item.data;
      lnk_side_i  = drive_item.side;
      if (drive_item.ecc_single || drive_item.ecc_double) begin
        for (int m = 0; m < 9; m++) begin
          irp_fault_pkg::buf_write_flip[m] = drive_item.ecc_mask[64 * m +: 64];
        end
      end
      if (drive_item.dest_flip) begin
        dest_flip_timer = 6;
        dest_flip_word  = drive_item.dest_mask;
      end
    end else if (closed_flits > 0) begin
      // A flit offered while the port is closed must be ignored
      closed_flits--;
      lnk_valid_i = 1'b1;
      lnk_flit_i  = link.rand512();
      lnk_side_i  = 16'h0030;
    end else begin
      lnk_valid_i = 1'b0;
    end
  end

  // ==========================================================================
  // Estimates
  // ==========================================================================

  int est_mode     = 0;
  int est_hold_min = 8;
  int est_hold_max = 8;
  int est_top      = 63;
  int est_left     = 0;

  function automatic void set_estimate(int port, int cls, int value);
    est_drive[(2 * port + cls) * 6 +: 6] = value[5:0];
  endfunction

  always @(negedge clk) begin
    if (est_mode != 0) begin
      if (est_left > 0) begin
        est_left--;
      end else begin
        est_drive = link.random_estimates(est_top);
        est_left  = link.rand_range(est_hold_min, est_hold_max) - 1;
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  typedef struct {
    longint cycle;
    int     vc;
    bit     head;
    bit     tail;
    bit     rpt;
    bit     granted;
    int     port;
  } request_t;

  typedef struct {
    longint      cycle;
    logic [15:0] side;
  } arrival_t;

  typedef struct {
    longint     cycle;
    logic [7:0] credits;
  } credit_t;

  bit       log_requests = 0;
  request_t request_log[$];
  arrival_t arrival_log[$];
  credit_t  credit_log[$];

  longint out_flits = 0;
  longint out_heads = 0;
  bit     capture   = 0;
  logic [511:0] captured_flit[$];
  logic [15:0]  captured_side[$];
  logic [5:0]   captured_port[$];
  longint       captured_arrival[$];
  longint       captured_marked[$];
  longint       captured_definite[$];

  always @(posedge clk) begin
    pins_t p;
    p.rst_n          = rst_n;
    p.lnk_valid      = lnk_valid_i;
    p.lnk_flit       = lnk_flit_i;
    p.lnk_side       = lnk_side_i;
    p.lnk_ecc_single = drive_valid && drive_item.ecc_single;
    p.lnk_ecc_double = drive_valid && drive_item.ecc_double;
    p.lnk_dest_flip  = drive_valid && drive_item.dest_flip;
    p.lnk_crd        = lnk_crd_o;
    p.lnk_rdy        = lnk_rdy_o;
    p.est            = est_i;
    p.req_valid      = sa_req_valid_o;
    p.req_port       = sa_req_port_o;
    p.req_vc         = sa_req_vc_o;
    p.req_ivc        = sa_req_ivc_o;
    p.req_head       = sa_req_head_o;
    p.req_tail       = sa_req_tail_o;
    p.req_rpt        = sa_req_rpt_o;
    p.gnt            = sa_gnt_i;
    p.xb_valid       = xb_valid_o;
    p.xb_flit        = xb_flit_o;
    p.xb_side        = xb_side_o;

    if (drive_valid && lnk_valid_i && lnk_rdy_o) begin
      void'(link.tx[drive_vc].pop_front());
    end
    if (log_requests) begin
      if (request_log.size() != 0 && request_log[$].cycle == sb.cyc - 1) begin
        request_log[$].granted = sa_gnt_i;
      end
      if (sa_req_valid_o) begin
        request_log.push_back('{sb.cyc, int'(sa_req_ivc_o), sa_req_head_o, sa_req_tail_o, sa_req_rpt_o, 1'b0,
                                int'(sa_req_port_o)});
      end
      if (lnk_valid_i && lnk_rdy_o) begin
        arrival_log.push_back('{sb.cyc, lnk_side_i});
      end
      if (lnk_crd_o != 0) begin
        credit_log.push_back('{sb.cyc, lnk_crd_o});
      end
    end
    if (!rst_n && !presetn) begin
      sb.both_resets_low();
    end

    if (xb_valid_o && rst_n) begin
      out_flits++;
      if (xb_side_o[4]) begin
        out_heads++;
      end
      if (capture) begin
        captured_flit.push_back(xb_flit_o);
        captured_side.push_back(xb_side_o);
        captured_port.push_back(sb.leaving.port[5:0]);
        captured_arrival.push_back(sb.leaving.flit.arrival);
        captured_marked.push_back(sb.leaving.flit.first_marked);
        captured_definite.push_back(sb.leaving.flit.first_definite);
      end
    end

    sb.step(p);
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int          apb_phase       = 0;
  bit          apb_pending     = 0;
  bit          apb_req_write   = 0;
  logic [11:0] apb_req_addr    = '0;
  logic [31:0] apb_req_wdata   = '0;
  logic [31:0] apb_rsp_rdata   = '0;
  bit          apb_rsp_error   = 0;
  bit          apb_rsp_aborted = 0;
  int          apb_rsp_waits   = 0;
  bit          apb_release     = 0;
  longint      apb_setup_cycle = 0;

  // One process carries every access, so the access sequence is built once.
  // It drives at the falling edge of pclk, samples at the rising edge, and
  // abandons an access when presetn falls. With apb_release set it also
  // raises presetn together with psel, so the setup phase is the first pclk
  // cycle after the reset.
  initial begin
    forever begin
      @(negedge pclk);
      if (apb_pending) begin
        if (apb_release) begin
          presetn_drive = 1'b1;
          apb_release   = 0;
        end
        apb_rsp_rdata   = '0;
        apb_rsp_error   = 0;
        apb_rsp_aborted = 0;
        apb_rsp_waits   = 0;
        apb_psel_i      = 1'b1;
        apb_penable_i   = 1'b0;
        apb_pwrite_i    = apb_req_write;
        apb_paddr_i     = apb_req_addr;
        apb_pwdata_i    = apb_req_write ? apb_req_wdata : link.rand32();
        apb_phase       = 1;
        apb_setup_cycle = sb.cyc;
        @(negedge pclk);
        apb_penable_i   = 1'b1;
        apb_phase       = 2;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_rsp_aborted = 1;
            break;
          end
          if (apb_pready_o) begin
            apb_rsp_rdata = apb_prdata_o;
            apb_rsp_error = apb_pslverr_o;
            break;
          end
          apb_rsp_waits++;
          if (apb_rsp_waits > 400) begin
            sb.fail($sformatf("APB access to %h never completed", apb_req_addr));
            break;
          end
        end
        @(negedge pclk);
        apb_psel_i    = 1'b0;
        apb_penable_i = 1'b0;
        apb_phase     = 0;
        apb_pending   = 0;
      end
    end
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // Kept in a class so that each sequence is built once and not copied
  // into every caller.
  class irp_runs;

    function void fail(string message);
      sb.fail(message);
    endfunction

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit error, output bit aborted,
                    output int waits);
      apb_req_write = write;
      apb_req_addr  = addr;
      apb_req_wdata = wdata;
      apb_pending   = 1;
      while (apb_pending) begin
        @(posedge pclk);
      end
      rdata   = apb_rsp_rdata;
      error   = apb_rsp_error;
      aborted = apb_rsp_aborted;
      waits   = apb_rsp_waits;
    endtask

    task apb_write(logic [11:0] addr, logic [31:0] data, output bit error);
      logic [31:0] unused;
      bit          aborted;
      int          waits;
      apb_access(1, addr, data, unused, error, aborted, waits);
    endtask

    task write_reg(logic [11:0] addr, logic [31:0] data);
      bit error;
      apb_write(addr, data, error);
      if (error) begin
        fail($sformatf("write of %h to %h returned an error", data, addr));
      end
    endtask

    task write_expect_error(logic [11:0] addr, logic [31:0] data);
      bit error;
      apb_write(addr, data, error);
      if (!error) begin
        fail($sformatf("write of %h to %h was accepted, expected an error", data, addr));
      end
    endtask

    task read_reg(logic [11:0] addr, output logic [31:0] data);
      bit error;
      bit aborted;
      int waits;
      apb_access(0, addr, 32'h0, data, error, aborted, waits);
      if (error) begin
        fail($sformatf("read of %h returned an error", addr));
      end
    endtask

    task expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & mask) != (value & mask)) begin
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
      end
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    task set_ctrl(bit enable, bit adaptive, bit terminal);
      write_reg(CTRL, {29'b0, terminal, adaptive, enable});
      sb.enable   = enable;
      sb.adaptive = adaptive;
      sb.terminal = terminal;
    endtask

    task set_switch(int own, int count);
      write_reg(SWITCH, {6'b0, count[9:0], 7'b0, own[8:0]});
      sb.own   = own;
      sb.count = count;
    endtask

    task set_errport(int port);
      write_reg(ERRPORT, {26'b0, port[5:0]});
      sb.errport = port;
    endtask

    task set_seed(int g, logic [15:0] value);
      write_reg(SEED0 + 12'(4 * g), {16'b0, value});
      if (g < sb.n_int) begin
        sb.seed_written(g, value);
      end
    endtask

    // The eight fields must sum to 128 or less after each write, so the
    // register that shrinks is written first.
    task set_credits(int c0, int c1, int c2, int c3, int c4, int c5, int c6, int c7);
      logic [31:0] low;
      logic [31:0] high;
      low  = {c3[7:0], c2[7:0], c1[7:0], c0[7:0]};
      high = {c7[7:0], c6[7:0], c5[7:0], c4[7:0]};
      if (c4 + c5 + c6 + c7 + sb.credit[0] + sb.credit[1] + sb.credit[2] + sb.credit[3] <= 128) begin
        write_reg(CREDIT1, high);
        write_reg(CREDIT0, low);
      end else begin
        write_reg(CREDIT0, low);
        write_reg(CREDIT1, high);
      end
      sb.credit = '{c0, c1, c2, c3, c4, c5, c6, c7};
    endtask

    task stage_word(int word, logic [63:0] low, logic [63:0] high);
      logic [127:0] value;
      value = {high, low};
      write_reg(TBL_INDEX, 32'(word));
      for (int i = 0; i < 4; i++) begin
        write_reg(TBL_DATA0 + 12'(4 * i), value[32 * i +: 32]);
      end
    endtask

    // A table write is visible from its command until BUSY is seen clear
    task table_write(int word, logic [63:0] low, logic [63:0] high);
      bit error;
      stage_word(word, low, high);
      error = 1;
      for (int attempt = 0; attempt < 50 && error; attempt++) begin
        sb.table_started(word, low, high, sb.cyc);
        apb_write(TBL_CMD, 32'h1, error);
        if (error) begin
          sb.table_cancel(word);
        end
      end
      if (error) begin
        sb.fail($sformatf("table write of word %0d never accepted", word));
      end
      wait_table_idle();
      sb.table_done(word, sb.cyc);
    endtask

    task wait_table_idle();
      logic [31:0] data;
      for (int attempt = 0; attempt < 100; attempt++) begin
        read_reg(TBL_CMD, data);
        if (!data[0]) begin
          return;
        end
      end
      fail("TBL_CMD.BUSY never cleared");
    endtask

    task fill_table(int count, int bad_permille);
      for (int word = 0; word < (count + 1) / 2; word++) begin
        table_write(word, link.random_entry(bad_permille), link.random_entry(bad_permille));
      end
    endtask

    task read_id();
      logic [31:0] data;
      read_reg(ID, data);
      if (data[31:8] != 24'h495250 || data[3:0] < 1 || data[3:0] > 3) begin
        fail($sformatf("ID reads %h", data));
      end
      sb.n_int = int'(data[3:0]);
    endtask

    task wait_sent(int v, int remaining);
      while (link.tx[v].size() > remaining) begin
        @(negedge clk);
      end
    endtask

    task wait_cycles(int cycles);
      repeat (cycles) begin
        @(negedge clk);
      end
    endtask

    function bit settled();
      return link.tx_empty() && sb.drained() && (!lnk_rdy_o || sb.credits_home());
    endfunction

    function void report_stuck();
      string held;
      held = "";
      for (int v = 0; v < 8; v++) begin
        held = {held, $sformatf(" %0d/%0d/%0d", link.tx[v].size(), sb.queue[v].size(), sb.partner[v])};
      end
      sb.fail($sformatf("traffic did not drain (unsent/stored/credits per VC:%s)", held));
    endfunction

    // Stops when every flit has left, and with the port enabled every credit
    // is back with the partner
    task drain(int limit = 4000);
      int quiet;
      int waited;
      quiet   = 0;
      waited  = 0;
      link.feed_on = 0;
      while (quiet < 6 && waited <= limit) begin
        @(negedge clk);
        quiet = settled() ? quiet + 1 : 0;
        waited++;
      end
      if (quiet < 6) begin
        report_stuck();
      end
    endtask

    task bring_up(bit terminal, bit adaptive, int own, int count, int errport, int bad_permille);
      read_id();
      set_ctrl(0, adaptive, terminal);
      set_switch(own, count);
      set_errport(errport);
      fill_table(count, bad_permille);
      set_ctrl(1, adaptive, terminal);
      drain();
    endtask

    // ========================================================================
    // Counters and status
    // ========================================================================

    function void compare_counters(logic [31:0] value[13]);
      longint expected[11];
      string  names[11];
      expected = '{sb.flits_in, sb.flits_out, sb.heads, sb.nonmin, sb.ecc_corr, sb.ecc_uncorr, 0,
                   sb.drops, sb.hop_err, sb.no_route, sb.discards};
      names    = '{"FLITS_IN", "FLITS_OUT", "HEADS", "NONMIN", "ECC_CORR", "ECC_UNCORR", "PARITY",
                   "DROPS", "HOP_ERR", "NO_ROUTE", "DISCARDS"};
      for (int i = 0; i < 11; i++) begin
        if (i == 1 && value[i] == 32'(sb.flits_out + sb.filler_tails)) begin
          continue;
        end
        if (i == 6) begin
          if (value[i] < 32'(sb.parity_min) || value[i] > 32'(sb.parity_max)) begin
            sb.fail($sformatf("PARITY reads %0d, expected %0d to %0d", value[i], sb.parity_min, sb.parity_max));
          end
        end else if (value[i] != 32'(expected[i])) begin
          sb.fail($sformatf("%s reads %0d, expected %0d", names[i], value[i], expected[i]));
        end
      end
      if (value[11][2:0] != {sb.status_hop, sb.status_ecc, sb.status_drop} || value[11][8] || value[11][9] != lnk_rdy_o) begin
        sb.fail($sformatf("STATUS reads %h, expected DROP %0d ECC_UNCORR %0d HOP %0d READY %0d",
                          value[11], sb.status_drop, sb.status_ecc, sb.status_hop, lnk_rdy_o));
      end
      if (sb.parity_max == 0 && value[11][3]) begin
        sb.fail("STATUS bit 3 set with no table parity error");
      end
      if (value[12] != value[11]) begin
        sb.fail($sformatf("STATUS changed at rest: %h then %h", value[11], value[12]));
      end
    endfunction

    // Counters are read at rest, so each must equal the model exactly
    task check_counters();
      logic [31:0] value[13];
      logic [11:0] addr[13];
      addr = '{FLITS_IN, FLITS_OUT, HEADS, NONMIN, ECC_CORR, ECC_UNCORR, PARITY, DROPS, HOP_ERR,
               NO_ROUTE, DISCARDS, STATUS, STATUS};
      for (int i = 0; i < 13; i++) begin
        read_reg(addr[i], value[i]);
      end
      compare_counters(value);
    endtask

    task clear_counters();
      for (logic [11:0] addr = FLITS_IN; addr <= DISCARDS; addr += 4) begin
        write_reg(addr, 32'hffff_ffff);
      end
      write_reg(STATUS, 32'h7);
      sb.clear_counters();
      sb.status_drop = 0;
      sb.status_ecc  = 0;
      sb.status_hop  = 0;
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // With keep_partner set the link partner is not reset, and the bench
    // trims its queues to the cut packets two cycles later
    task core_reset_on(bit keep_partner = 0);
      rst_n_drive = 1'b0;
      sb.core_reset_fall();
      link.feed_on = 0;
      if (!keep_partner) begin
        for (int v = 0; v < 8; v++) begin
          link.tx[v].delete();
        end
      end
    endtask

    task core_reset_off();
      if (sb.cyc < sb.reset_fall + 9) begin
        fail("bench error: core reset released too early");
      end
      rst_n_drive = 1'b1;
      sb.core_reset_rise();
    endtask

    task power_on_reset();
      rst_n_drive   = 1'b0;
      presetn_drive = 1'b0;
      wait_cycles(24);
      @(negedge pclk);
      presetn_drive = 1'b1;
      @(negedge clk);
      core_reset_off();
      wait_cycles(40);
    endtask

    // ========================================================================
    // Workload run
    // ========================================================================

    // Each measure is printed as the lower of its two phases (all VCs, then a
    // single VC), counted on the crossbar over a window of steady traffic.
    task measure(logic [7:0] mask, int min_length, int max_length, output int flits_k,
                 output int heads_k);
      longint first_flits;
      longint first_heads;
      link.feed_mask = mask;
      link.feed_min  = min_length;
      link.feed_max  = max_length;
      link.feed_on   = 1;
      wait_cycles(300);
      first_flits = out_flits;
      first_heads = out_heads;
      wait_cycles(2000);
      flits_k = int'((out_flits - first_flits) / 2);
      heads_k = int'((out_heads - first_heads) / 2);
      drain();
    endtask

    task run_workload();
      int flits_all;
      int flits_one;
      int routes_all;
      int routes_one;
      int unused;

      bring_up(1, 1, 5, 64, 63, 0);
      est_mode     = 1;
      est_hold_min = 8;
      est_hold_max = 8;

      measure(8'hff, 1, 8, flits_all, unused);
      measure(8'h04, 1, 8, flits_one, unused);
      measure(8'hff, 1, 1, unused, routes_all);
      measure(8'h80, 1, 1, unused, routes_one);

      $display("workload: flits per kcycle %0d on all VCs, %0d on VC 2", flits_all, flits_one);
      $display("workload: routes per kcycle %0d on all VCs, %0d on VC 7", routes_all, routes_one);
      $display("FIGURE flits_per_kcycle %0d", flits_all < flits_one ? flits_all : flits_one);
      $display("FIGURE routes_per_kcycle %0d", routes_all < routes_one ? routes_all : routes_one);
      if (flits_all < 990 || flits_one < 990) begin
        fail("flit throughput below 990 per kcycle");
      end
      if (routes_all < 990 || routes_one < 990) begin
        fail("route throughput below 990 per kcycle");
      end
      check_counters();
    endtask

    // ========================================================================
    // Random runs
    // ========================================================================

    task random_phase(int cycles);
      u_alloc.refuse_permille   = link.rand_range(0, 250);
      u_alloc.spurious_permille = 100;
      link.link_permille   = link.rand_range(400, 1000);
      link.feed_min        = 1;
      link.feed_max        = link.rand_range(1, 8);
      link.feed_mask       = 8'hff;
      link.poison_permille = 20;
      link.eject_permille  = 80;
      est_mode        = 1;
      est_top         = link.chance(500) ? 63 : 3;
      est_hold_min    = 1;
      est_hold_max    = link.rand_range(1, 40);
      $display("random: phase with refusals %0d, link rate %0d, packets up to %0d flits",
               u_alloc.refuse_permille, link.link_permille, link.feed_max);
      link.feed_on = 1;
      for (int i = 0; i < cycles / 500; i++) begin
        wait_cycles(500);
        est_hold_max = link.rand_range(1, 40);
        u_alloc.refuse_permille = link.rand_range(0, 250);
      end
      drain(8000);
      u_alloc.clear_refusals();
      link.link_permille = 1000;
      check_counters();
    endtask

    // Case C6. A two-flit packet on an idle VC with its tail 2 to 6 cycles
    // behind the head, then a long packet whose bodies stream in after its
    // head is granted. The scoreboard checks every payload on xb_flit_o.
    task cut_through_cases();
      for (int k = 0; k < 24; k++) begin
        int v;
        int length;
        v      = k % 8;
        length = (k < 16) ? 2 : 16;
        link.queue_packet(v, length, link.rand_range(0, sb.count - 1), link.rand_range(0, 63), 0, 0);
        link.link_mask    = 8'h00;
        link.link_mask[v] = 1'b1;
        wait_sent(v, length - 1);
        link.link_mask = 8'h00;
        wait_cycles((k < 16) ? 1 + k % 5 : 12);
        link.link_mask = 8'hff;
        drain();
      end
    endtask

    task run_random();
      int c[8];

      bring_up(1, link.chance(800), link.rand_range(1, 30), link.rand_range(32, 96), link.rand_range(0, 63), 40);
      if (seed % 2 == 0) begin
        for (int g = 0; g < 3; g++) begin
          set_seed(g, 16'(link.rand32()));
        end
      end
      random_phase(5000);
      cut_through_cases();

      // Network-facing with a random credit partition
      set_ctrl(0, sb.adaptive, 0);
      for (int v = 0; v < 8; v++) begin
        c[v] = link.rand_range(4, 16);
      end
      set_credits(c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7]);
      set_switch(link.rand_range(1, sb.count - 1), sb.count);
      set_ctrl(1, link.chance(500), 0);
      drain();
      random_phase(5000);
    endtask

    // ========================================================================
    // Core reset run
    // ========================================================================

    task expect_reset_values();
      expect_reg(SWITCH, 32'h0200_0000);
      expect_reg(ERRPORT, 32'h0);
      expect_reg(CREDIT0, 32'h1010_1010);
      expect_reg(CREDIT1, 32'h1010_1010);
      expect_reg(SEED0, 32'h0000_ACE1);
      expect_reg(FLITS_IN, 32'h0);
      expect_reg(HEADS, 32'h0);
      expect_reg(DROPS, 32'h0);
      expect_reg(NO_ROUTE, 32'h0);
      expect_reg(DISCARDS, 32'h0);
      expect_reg(STATUS, 32'h0, 32'h0000_010f);
    endtask

    // The allocator holds every VC from the reset onwards, so the poisoned
    // tails are still waiting when ENABLE is written.
    task reset_mid_packet(bit with_apb);
      int          tails;
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;

      link.feed_mask = 8'b1011_0111;
      link.feed_min  = 8;
      link.feed_max  = 20;
      u_alloc.refuse_permille = 60;
      link.feed_on   = 1;
      wait_cycles(400);

      // An access in its enable phase as the core reset falls ends normally
      if (!with_apb) begin
        fork
          begin
            apb_access(0, ID, 32'h0, data, error, aborted, waits);
            if (error || data[31:8] != 24'h495250) begin
              fail($sformatf("access across the core reset: error %0d data %h", error, data));
            end
          end
          begin
            while (apb_phase != 2) begin
              @(posedge pclk);
            end
            @(negedge clk);
            core_reset_on();
            u_alloc.block_vc = 8'hff;
          end
        join
      end else begin
        @(negedge clk);
        core_reset_on();
        u_alloc.block_vc = 8'hff;
        presetn_drive = 1'b0;
      end
      wait_cycles(12);
      tails = 0;
      for (int v = 0; v < 8; v++) begin
        tails += sb.tail_due[v];
      end
      $display("reset_core: reset with APB %0d, %0d packets open", with_apb, tails);
      if (!with_apb && tails < 2) begin
        fail("fewer than two packets were open at the core reset");
      end

      // An access during the core reset completes at once with an error
      if (!with_apb) begin
        apb_access(0, FLITS_IN, 32'h0, data, error, aborted, waits);
        if (!error || data != 0 || waits != 0) begin
          fail($sformatf("access in core reset: error %0d data %h waits %0d", error, data, waits));
        end
      end
      wait_cycles(30);

      // Link traffic and ENABLE in the first cycle after the reset ends. The
      // core may still be leaving reset, so an error reply is retried.
      @(negedge clk);
      if (with_apb) begin
        presetn_drive = 1'b1;
      end
      core_reset_off();
      closed_flits = 3;
      error = 1;
      for (int attempt = 0; attempt < 8 && error; attempt++) begin
        apb_access(1, CTRL, 32'h3, data, error, aborted, waits);
        if (error && data != 0) begin
          fail($sformatf("error reply after reset carries data %h", data));
        end
      end
      if (error) begin
        fail("CTRL write still refused long after the core reset");
      end
      sb.enable = 1;
      sb.adaptive = 1;
      sb.terminal = 0;
      wait_cycles(60);
      if (tails != 0 && lnk_rdy_o) begin
        fail("lnk_rdy_o high while poisoned tails wait");
      end
      u_alloc.clear_refusals();
      drain();
      for (int v = 0; v < 8; v++) begin
        if (sb.tail_due[v]) begin
          fail($sformatf("no poisoned tail for VC %0d", v));
        end
      end
      if (!lnk_rdy_o) begin
        fail("lnk_rdy_o low after the poisoned tails left");
      end
      expect_reg(CTRL, 32'h3);
      expect_reset_values();
      if (with_apb) begin
        fill_table(64, 0);
      end
    endtask

    // Cases C8 and C9. The core reset falls while the allocator grants every
    // request. Every granted flit must leave, and each open packet gets
    // exactly one poisoned tail.
    task reset_under_grants();
      int tails;

      for (int round = 0; round < 3; round++) begin
        link.feed_mask = 8'hff;
        link.feed_min  = 4;
        link.feed_max  = 16;
        link.feed_on   = 1;
        wait_cycles(200 + 37 * round);
        @(negedge clk);
        core_reset_on();
        wait_cycles(12);
        tails = 0;
        for (int v = 0; v < 8; v++) begin
          tails += sb.tail_due[v];
        end
        if (tails < 2) begin
          fail($sformatf("C9: %0d packets open at the core reset, expected at least 2", tails));
        end
        wait_cycles(20);
        @(negedge clk);
        core_reset_off();
        wait_cycles(40);
        set_switch(3, 64);
        set_errport(62);
        set_ctrl(1, 1, 0);
        drain();
        for (int v = 0; v < 8; v++) begin
          if (sb.tail_due[v]) begin
            fail($sformatf("C9: no poisoned tail for VC %0d", v));
          end
        end
        check_counters();
      end
    endtask

    // Core reset alone while packets are open. The link partner is not
    // reset and sends the rest of each cut packet once credits return. Those
    // flits find no open packet and are discarded, and the next packet of
    // each VC, head first, routes normally.
    task cut_packet_cases();
      for (int round = 0; round < 3; round++) begin
        int         kept;
        logic [7:0] cut;

        link.feed_mask = 8'hff;
        link.feed_min  = 8;
        link.feed_max  = 24;
        link.feed_on   = 1;
        wait_cycles(150 + 29 * round);
        @(negedge clk);
        core_reset_on(1);
        wait_cycles(2);
        kept = link.keep_cut();
        for (int v = 0; v < 8; v++) begin
          cut[v] = link.tx[v].size() != 0;
        end
        $display("reset_core: partner keeps %0d flits of cut packets on VCs %b", kept, cut);
        if ($countones(cut) < 2) begin
          fail($sformatf("cut packet: only VCs %b were cut mid-packet", cut));
        end
        wait_cycles(20);
        @(negedge clk);
        core_reset_off();
        wait_cycles(40);
        set_switch(3, 64);
        set_errport(62);
        set_ctrl(1, 1, 0);
        for (int v = 0; v < 8; v++) begin
          if (cut[v]) begin
            link.queue_random_packet(v);
          end
        end
        drain();
        for (int v = 0; v < 8; v++) begin
          if (sb.tail_due[v]) begin
            fail($sformatf("cut packet: no poisoned tail for VC %0d", v));
          end
        end
        if (sb.discards != kept) begin
          fail($sformatf("cut packet: %0d flits discarded, expected %0d", sb.discards, kept));
        end
        expect_reg(DISCARDS, 32'(kept));
        check_counters();
      end
    endtask

    // A head dropped for lack of credit opens no packet, so its body and
    // tail are discarded when credits return
    task dropped_head_case();
      int dest;

      clear_counters();
      dest = link.rand_range(4, 63);
      u_alloc.block_vc = 8'h04;
      for (int k = 0; k < sb.credit[2]; k++) begin
        link.queue_packet(2, 1, dest, 0, dest, 1);
      end
      wait_sent(2, 0);
      wait_cycles(10);
      link.queue_packet(2, 4, dest, 1, dest, 1);
      link.tx[2][0].ignore_credit = 1;
      wait_sent(2, 3);
      wait_cycles(10);
      u_alloc.block_vc = 8'h00;
      drain();
      link.queue_packet(2, 3, dest, 2, dest, 1);
      drain();
      if (sb.drops != 1 || sb.discards != 3) begin
        fail($sformatf("dropped head: %0d drops and %0d discards, expected 1 and 3", sb.drops, sb.discards));
      end
      expect_reg(DROPS, 32'h1);
      expect_reg(DISCARDS, 32'h3);
      check_counters();
      write_reg(STATUS, 32'h1);
      sb.status_drop = 0;
    endtask

    task run_reset_core();
      bring_up(0, 1, 3, 64, 62, 0);
      reset_mid_packet(0);
      set_switch(3, 64);
      set_errport(62);
      link.feed_on = 1;
      wait_cycles(300);
      drain();
      check_counters();

      // Both resets together clear the open-packet records
      reset_mid_packet(1);
      set_switch(3, 64);
      set_errport(62);
      set_ctrl(1, 1, 0);
      link.feed_on = 1;
      wait_cycles(300);
      drain();
      check_counters();
      reset_under_grants();
      cut_packet_cases();
      dropped_head_case();
      $display("reset_core: %0d poisoned tails checked, %0d flits discarded", sb.stat_filler_seen,
               sb.stat_discarded);
      scan_bypass();
      apb_at_reset_entry();
    endtask

    // The core reset falls 0 to 23 core cycles after the setup phase of a
    // read begins, so that it meets the request on its way in, the register
    // access and the answer on its way out. A reset after the edge that ends
    // the setup phase must leave the read its value, and one a clk cycle or
    // more before that edge must end it with an error and zero data.
    task apb_at_reset_entry();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;
      int          errors_seen;

      drain();
      wait_cycles(12);
      errors_seen = 0;
      for (int offset = 0; offset < 24; offset++) begin
        realtime setup_end;
        realtime reset_fall;

        fork
          apb_access(0, ID, 32'h0, data, error, aborted, waits);
          begin
            wait (apb_phase == 1);
            @(posedge pclk);
            setup_end = $realtime;
          end
          begin
            while (apb_phase != 1) begin
              @(negedge clk);
            end
            wait_cycles(offset);
            reset_fall = $realtime;
            core_reset_on();
          end
        join
        if (reset_fall > setup_end && (error || data[31:8] != 24'h495250)) begin
          fail($sformatf("read with the core reset %0.2f ns after its setup phase: error %0d data %h",
                         reset_fall - setup_end, error, data));
        end else if (reset_fall <= setup_end - clk_period && (!error || data != 0)) begin
          fail($sformatf("read with the core reset %0.2f ns before the end of its setup phase: error %0d data %h",
                         setup_end - reset_fall, error, data));
        end else if (error ? (data != 0) : (data[31:8] != 24'h495250)) begin
          fail($sformatf("read across the core reset, %0d cycles in: error %0d data %h", offset, error, data));
        end
        errors_seen += error;
        wait_cycles(12);
        core_reset_off();
        wait_cycles(30);
      end
      $display("reset_core: %0d of 24 reads across the core reset ended in an error", errors_seen);
    endtask

    // With scan_mode at 1 the synchronizers are bypassed, so each reset acts
    // on the first clock edge after its pin changes.
    task scan_bypass();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;
      int          dest;
      int          waited;
      int          gap;
      longint      due;

      drain();
      @(negedge clk);
      scan_mode_drive = 1'b1;
      wait_cycles(4);
      expect_reg(ID, 32'h4952_5000, 32'hffff_ff00);
      expect_reg(CTRL, 32'h3);

      // A refused head is presented twice, and the pin falls in the cycle
      // before the due cycle of its next presentation, so that the first
      // edge of the reset meets a request.
      dest = link.rand_range(4, 63);
      u_alloc.block_vc = 8'h04;
      link.queue_packet(2, 1, dest, 0, dest, 1);
      wait_sent(2, 0);
      waited = 0;
      while (!sa_req_valid_o && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      gap = 0;
      do begin
        @(negedge clk);
        gap++;
      end while (!sa_req_valid_o && gap < 40);
      if (waited >= 40 || gap >= 40) begin
        fail("scan mode: the refused head was not presented twice");
      end
      wait_cycles(2);
      due = sb.rewind_due(2);
      if (due < 0) begin
        fail("scan mode: the second refusal of the head did not rewind its VC");
      end
      while (sb.cyc < due - 1) begin
        @(negedge clk);
      end

      // Core reset follows the pin. Requests stop at the first edge and the
      // sequencer still holds the rest of the core two cycles longer.
      core_reset_on();
      @(negedge clk);
      if (sa_req_valid_o) begin
        fail("scan mode: request presented after the first clk edge of rst_n");
      end
      wait_cycles(2);
      if (lnk_rdy_o || lnk_crd_o != 0 || sa_req_valid_o || xb_valid_o) begin
        fail($sformatf("scan mode: port still active three cycles into rst_n (rdy %0d crd %b req %0d xb %0d)",
                       lnk_rdy_o, lnk_crd_o, sa_req_valid_o, xb_valid_o));
      end
      u_alloc.block_vc = 8'h00;
      wait_cycles(12);
      apb_access(0, CTRL, 32'h0, data, error, aborted, waits);
      if (!error || data != 0 || waits != 0) begin
        fail($sformatf("scan mode: access in core reset: error %0d data %h waits %0d", error, data, waits));
      end
      @(negedge clk);
      core_reset_off();
      wait_cycles(20);
      expect_reg(CTRL, 32'h2);
      expect_reg(SWITCH, 32'h0200_0000);

      // APB reset follows the pin
      @(negedge pclk);
      presetn_drive = 1'b0;
      repeat (3) begin
        @(negedge pclk);
      end
      presetn_drive = 1'b1;
      expect_reg(ID, 32'h4952_5000, 32'hffff_ff00);
      write_reg(ERRPORT, 32'h0000_0015);
      expect_reg(ERRPORT, 32'h0000_0015);

      // Back to functional mode through a normal reset of both domains
      @(negedge clk);
      scan_mode_drive = 1'b0;
      core_reset_on();
      presetn_drive = 1'b0;
      wait_cycles(24);
      @(negedge pclk);
      presetn_drive = 1'b1;
      @(negedge clk);
      core_reset_off();
      wait_cycles(40);
      set_switch(3, 64);
      set_errport(62);
      set_ctrl(1, 1, 0);
      link.feed_on = 1;
      wait_cycles(300);
      drain();
      check_counters();
    endtask

    // ========================================================================
    // APB reset run
    // ========================================================================

    // presetn falls in the enable phase of the given access and rises with
    // the setup phase of the next access.
    task apb_reset_during(bit write, logic [11:0] addr, logic [31:0] wdata);
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;
      fork
        apb_access(write, addr, wdata, data, error, aborted, waits);
        begin
          while (apb_phase != 2) begin
            @(posedge pclk);
          end
          #1.0;
          presetn_drive = 1'b0;
        end
      join
      if (!aborted) begin
        fail($sformatf("access to %h completed before presetn fell", addr));
      end
      repeat (2) begin
        @(negedge pclk);
      end
      apb_release = 1;
    endtask

    // Unmapped words, unlisted bits, byte offsets and unused seeds
    task register_rules();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;
      logic [11:0] unmapped[4];
      unmapped = '{12'h00C, 12'h04C, 12'h0AC, 12'hFF8};
      foreach (unmapped[k]) begin
        apb_access(0, unmapped[k], 32'h0, data, error, aborted, waits);
        if (!error || data != 0) begin
          fail($sformatf("read of unmapped %h: error %0d data %h", unmapped[k], error, data));
        end
        write_expect_error(unmapped[k], 32'hffff_ffff);
      end
      write_reg(ERRPORT, 32'hffff_ffe9);
      expect_reg(ERRPORT, 32'h0000_0029);
      expect_reg(ERRPORT + 12'h3, 32'h0000_0029);
      expect_reg(CTRL + 12'h2, 32'h0000_0007);
      for (int g = sb.n_int; g < 3; g++) begin
        write_reg(SEED0 + 12'(4 * g), 32'h0000_1234);
        expect_reg(SEED0 + 12'(4 * g), 32'h0);
      end
      expect_reg(ID, 32'h4952_5000 | 32'(sb.n_int), 32'hffff_ff0f);
    endtask

    task run_reset_apb();
      logic [63:0] new_low;
      logic [63:0] new_high;
      logic [31:0] data;

      bring_up(1, 1, 9, 64, 40, 0);
      u_alloc.refuse_permille = 50;
      link.link_permille = 700;
      link.feed_on = 1;
      wait_cycles(200);

      // presetn during a table write
      new_low  = link.random_entry(0);
      new_high = link.random_entry(0);
      stage_word(6, new_low, new_high);
      sb.table_started(6, new_low, new_high, sb.cyc);
      apb_reset_during(1, TBL_CMD, 32'h1);
      expect_reg(TBL_DATA0 + 12, new_high[63:32]);
      wait_table_idle();
      expect_reg(TBL_INDEX, 32'd6);
      expect_reg(SWITCH, {6'b0, 10'd64, 7'b0, 9'd9});
      expect_reg(CTRL, 32'h7);
      wait_cycles(300);

      // A clean write settles the word again
      table_write(6, link.random_entry(0), link.random_entry(0));

      // presetn during a counter read
      apb_reset_during(0, FLITS_IN, 32'h0);
      expect_reg(SWITCH, {6'b0, 10'd64, 7'b0, 9'd9});
      wait_cycles(200);

      // presetn while idle, then a write in the first cycle
      @(negedge pclk);
      #1.0;
      presetn_drive = 1'b0;
      repeat (2) begin
        @(negedge pclk);
      end
      apb_release = 1;
      write_reg(ERRPORT, 32'd41);
      sb.errport = 41;
      expect_reg(ERRPORT, 32'd41);
      wait_cycles(200);
      register_rules();

      drain();
      u_alloc.clear_refusals();
      link.link_permille = 1000;
      check_counters();
    endtask

    // ========================================================================
    // Table writes under traffic
    // ========================================================================

    task run_table();
      int          busy_refusals = 0;
      bit          error;
      logic [63:0] low;
      logic [63:0] high;

      bring_up(1, 1, 2, 64, 50, 0);
      est_mode     = 1;
      est_hold_min = 6;
      est_hold_max = 20;
      link.feed_min     = 1;
      link.feed_max     = 1;
      link.feed_depth   = 2;
      link.dest_low     = 8;
      link.dest_high    = 15;
      link.eject_permille = 0;
      link.feed_on = 1;
      wait_cycles(100);

      for (int k = 0; k < 12; k++) begin
        table_write(4 + k % 4, link.random_entry(0), link.random_entry(0));
        wait_cycles(link.rand_range(5, 40));
      end

      // A command while BUSY is refused and changes nothing
      for (int k = 0; k < 4; k++) begin
        low  = link.random_entry(0);
        high = link.random_entry(0);
        stage_word(5, low, high);
        sb.table_started(5, low, high, sb.cyc);
        apb_write(TBL_CMD, 32'h1, error);
        if (error) begin
          sb.fail("first table command refused");
        end
        sb.table_started(5, low, high, sb.cyc);
        apb_write(TBL_CMD, 32'h1, error);
        if (error) begin
          sb.table_cancel(5);
          busy_refusals++;
        end
        wait_table_idle();
        sb.table_done(5, sb.cyc);
        wait_cycles(20);
      end

      drain();
      check_counters();
      link.dest_low  = 0;
      link.dest_high = -1;
      $display("table: %0d of 4 commands refused while BUSY", busy_refusals);
    endtask

    // ========================================================================
    // Buffer ECC run
    // ========================================================================

    task ecc_packet(int v, int length, logic [575:0] mask, bit single, bit double);
      wait_cycles(30);
      link.queue_packet(v, length, link.rand_range(0, 31), link.rand_range(0, 63), 0, 0);
      link.tx[v][0].ecc_mask   = mask;
      link.tx[v][0].ecc_single = single;
      link.tx[v][0].ecc_double = double;
      drain();
    endtask

    // Link poison on the flits of the packet queued last on VC v, by bit
    // from the head
    task poison_packet(int v, int length, int pattern);
      for (int i = 0; i < length; i++) begin
        link.tx[v][link.tx[v].size() - length + i].side[6] = pattern[i];
      end
    endtask

    // Sends the queued head of VC v alone and waits until it has left
    task send_head_alone(int v);
      link.link_mask    = 8'h00;
      link.link_mask[v] = 1'b1;
      wait_sent(v, link.tx[v].size() - 1);
      link.link_mask = 8'h00;
      wait_cycles(12);
    endtask

    // Poison received on the link leaves with its flit on every path: from
    // the buffer, through the cut-through bypass, and through the
    // write-through register when a body's read meets its write. The clean
    // flits between them must leave clean.
    task link_poison_cases();
      longint seen;
      int     sent;

      seen = sb.stat_link_poison;
      sent = 0;

      // Buffered behind a blocked VC, head, bodies and tail
      for (int k = 0; k < 4; k++) begin
        u_alloc.block_vc = 8'h08;
        link.queue_packet(3, 5, link.rand_range(0, 31), 1, 0, 0);
        poison_packet(3, 5, k % 2 ? 5'b01010 : 5'b10101);
        link.queue_packet(3, 1, link.rand_range(0, 31), 2, 0, 0);
        poison_packet(3, 1, k / 2);
        sent += (k % 2 ? 2 : 3) + k / 2;
        wait_sent(3, 0);
        wait_cycles(20);
        u_alloc.block_vc = 8'h00;
        drain();
      end

      // Poison and a corrected single-bit error in one buffered flit
      u_alloc.block_vc = 8'h08;
      link.queue_packet(3, 2, link.rand_range(0, 31), 3, 0, 0);
      poison_packet(3, 2, 2'b10);
      link.tx[3][1].ecc_mask[300] = 1'b1;
      link.tx[3][1].ecc_single    = 1;
      sent++;
      wait_sent(3, 0);
      wait_cycles(20);
      u_alloc.block_vc = 8'h00;
      drain();

      // Bodies streaming through the bypass after their head left
      for (int k = 0; k < 2; k++) begin
        link.queue_packet(5, 12, link.rand_range(0, 31), 4, 0, 0);
        poison_packet(5, 12, k ? 12'b1010_0101_1010 : 12'b0101_1010_0101);
        sent += 6;
        send_head_alone(5);
        link.link_mask = 8'hff;
        drain();
      end

      // A body arriving d cycles after a new head on another VC, so that it
      // is presented from the input register or read as it is written
      for (int d = 0; d < 8; d++) begin
        link.queue_packet(5, 2, link.rand_range(0, 31), 5, 0, 0);
        poison_packet(5, 2, d % 2 ? 2'b00 : 2'b10);
        link.queue_packet(6, 1, link.rand_range(0, 31), 6, 0, 0);
        poison_packet(6, 1, d % 2);
        sent += 1;
        send_head_alone(5);
        link.link_mask[6] = 1'b1;
        wait_cycles(d);
        link.link_mask[5] = 1'b1;
        wait_sent(5, 0);
        link.link_mask = 8'hff;
        drain();
      end

      seen = sb.stat_link_poison - seen;
      $display("ecc: %0d flits with link poison left poisoned", seen);
      if (seen != sent) begin
        fail($sformatf("link poison: %0d poisoned flits left, %0d were sent", seen, sent));
      end
    endtask

    task run_ecc();
      logic [575:0] mask;
      int           v;

      bring_up(1, 1, 4, 32, 60, 0);
      link.eject_permille = 0;

      // Single errors in words 0, 4 and 7
      mask = '0;
      mask[3] = 1'b1;
      ecc_packet(0, 1, mask, 1, 0);
      mask = '0;
      mask[71] = 1'b1;
      ecc_packet(5, 3, mask, 1, 0);
      mask = '0;
      mask[296] = 1'b1;
      ecc_packet(2, 1, mask, 1, 0);
      mask = '0;
      mask[575] = 1'b1;
      ecc_packet(7, 1, mask, 1, 0);

      // Double errors in words 7 and 0
      mask = '0;
      mask[513:512] = 2'b11;
      ecc_packet(1, 1, mask, 0, 1);
      mask = '0;
      mask[1:0] = 2'b11;
      ecc_packet(4, 2, mask, 0, 1);

      // Both kinds in one flit count only as uncorrectable
      mask = '0;
      mask[5] = 1'b1;
      mask[513:512] = 2'b11;
      ecc_packet(3, 1, mask, 0, 1);

      // A body flit that waits in the buffer behind a refused head
      v = 6;
      wait_cycles(30);
      u_alloc.head_refusals[v] = 1;
      u_alloc.rpt_refusals[v]  = 24;
      link.queue_packet(v, 2, 9, 5, 0, 0);
      link.tx[v][1].ecc_mask[200] = 1'b1;
      link.tx[v][1].ecc_single    = 1;
      link.link_mask = 8'h00;
      link.link_mask[v] = 1'b1;
      wait_sent(v, 1);
      link.link_mask = 8'h00;
      wait_cycles(8);
      link.link_mask = 8'hff;
      drain();
      u_alloc.clear_refusals();
      link_poison_cases();

      check_counters();
      write_reg(STATUS, 32'h2);
      sb.status_ecc = 0;
      check_counters();
      $display("ecc: %0d flits with injected errors checked", sb.stat_ecc_seen);
    endtask

    // ========================================================================
    // Table parity run
    // ========================================================================

    // Destinations 9 and 10 have correct parity and HOPS 0 and 3, and
    // destination 8 fails parity in every copy. Each such head goes to the
    // error port with poison on all its flits. At the terminal-facing port
    // an intermediate of weight 0 is on offer and must not be taken. At the
    // network-facing port each head keeps its input VC's hop, which the
    // scoreboard checks. Hop 3 is left out, because whether a hop overflow
    // with no route also counts NO_ROUTE is not stated.
    task error_port_cases(bit terminal);
      int no_routes;

      clear_counters();
      if (!terminal) begin
        set_ctrl(0, 1, 0);
        set_ctrl(1, 1, 0);
        drain();
      end
      set_estimate(20, 0, 0);
      set_estimate(20, 1, 0);
      captured_flit.delete();
      captured_side.delete();
      captured_port.delete();
      capture   = 1;
      no_routes = 0;
      for (int k = 0; k < 6; k++) begin
        int v;
        v = terminal ? k : k % 3 + 4 * (k / 3);
        link.queue_packet(v, 1 + k % 3, 9, 1, 9, 1);
        link.queue_packet(v, 1 + (k + 1) % 3, 10, 2, 10, 1);
        no_routes += 2;
        if (!terminal) begin
          link.queue_packet(v, 2, 8, 3, 8, 1);
        end
      end
      drain();
      capture = 0;
      foreach (captured_side[k]) begin
        if (captured_port[k] != sb.errport || !captured_side[k][6]) begin
          fail($sformatf("no route, terminal %0d: flit %0d left on port %0d with poison %0d, expected port %0d with poison",
                         terminal, k, captured_port[k], captured_side[k][6], sb.errport));
        end
      end
      expect_reg(NO_ROUTE, 32'(no_routes));
      expect_reg(NONMIN, 32'h0);
      check_counters();

      set_estimate(20, 0, 16);
      set_estimate(20, 1, 12);
      if (!terminal) begin
        set_ctrl(0, 1, 1);
        set_ctrl(1, 1, 1);
        drain();
      end
    endtask

    // A head evaluated from its slot must use the destination stored with
    // it. Seeds are zero, so both generators offer switch 0, which is cheap,
    // and every head to switch 30 must go non-minimal. The buffer is filled
    // with such heads behind blocked VCs, and the last flit stored has DEST
    // 0. A slot that took that destination would exclude switch 0, and the
    // scoreboard, which decides every choice here, fails the minimal path.
    // The second round moves each head to another slot.
    task slot_sweep_cases();
      sb.fixed_choice = 1;
      set_estimate(20, 0, 0);
      set_estimate(20, 1, 0);
      table_write(15, make_entry(40, 1, 41, 2, 1, 0), make_entry(40, 1, 41, 2, 1, 0));
      for (int round = 0; round < 2; round++) begin
        int last;
        last = (127 + 3 * round) % 8;
        u_alloc.block_vc = 8'hff;
        for (int k = 0; k < 127; k++) begin
          link.queue_packet((k + 3 * round) % 8, 1, 30, k % 64, 0, 0);
        end
        for (int v = 0; v < 8; v++) begin
          wait_sent(v, 0);
        end
        link.queue_packet(last, 1, 0, 0, 0, 0);
        wait_sent(last, 0);
        wait_cycles(10);
        u_alloc.block_vc = 8'h00;
        drain();
      end
      sb.fixed_choice = 0;
      set_estimate(20, 0, 16);
      set_estimate(20, 1, 12);
      check_counters();
    endtask

    task run_parity();
      logic [63:0]  good;
      logic [127:0] flip;

      bring_up(1, 1, 6, 32, 61, 0);
      link.eject_permille = 0;
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'h0);
      end
      table_write(0, make_entry(20, 1, 21, 2, 2, 0), make_entry(22, 3, 23, 4, 1, 0));
      est_mode = 0;
      for (int port = 0; port < 64; port++) begin
        set_estimate(port, 0, 10 + port % 7);
        set_estimate(port, 1, 12 + port % 5);
      end
      clear_counters();

      // Bad parity, HOPS 0 and HOPS 3 at the destination
      table_write(4, make_entry(30, 1, 31, 2, 2, 1), make_entry(32, 1, 33, 2, 0, 0));
      table_write(5, make_entry(34, 1, 35, 2, 3, 0), make_entry(36, 1, 37, 2, 1, 0));
      for (int k = 0; k < 4; k++) begin
        link.queue_packet(k, 3, 8, 1, 0, 0);
        link.queue_packet(k + 4, 2, 9 + k % 3, 1, 0, 0);
      end
      drain();
      check_counters();
      error_port_cases(1);
      error_port_cases(0);

      // An ejecting head ignores its own entry, even with bad parity
      table_write(3, make_entry(38, 1, 39, 2, 2, 1), make_entry(44, 1, 45, 2, 1, 0));
      for (int k = 0; k < 4; k++) begin
        link.queue_packet(2 * k, 2, 6, 20 + k, 0, 0);
      end
      drain();
      check_counters();

      // A single failed read of copy 0 is retried from copy 1
      for (int k = 0; k < 3; k++) begin
        wait_cycles(20);
        link.queue_packet(k, 2, 14, 3, 0, 0);
        flip = '0;
        flip[64 * 0 + 7] = 1'b1;
        link.tx[k][0].dest_flip = 1;
        link.tx[k][0].dest_mask = flip;
        drain();
      end
      check_counters();

      // Case C5. A retried head on VC 1 and a new head on VC 0 one cycle
      // later become ready together, and the retried head is in its cycle 6,
      // so each is requested in its own cycle 6. Switch 15 lies in the high
      // half of its word, which the flipped bit 7 does not touch. A packet on
      // VC k first moves the round-robin pointer to every position in turn.
      for (int k = 0; k < 8; k++) begin
        wait_cycles(20);
        link.queue_packet(k, 1, 15, 5, 0, 0);
        drain();
        wait_cycles(10);
        flip = '0;
        flip[7] = 1'b1;
        link.next_vc = 1;
        link.queue_packet(1, 1, 14, 3, 0, 0);
        link.tx[1][0].dest_flip = 1;
        link.tx[1][0].dest_mask = flip;
        link.queue_packet(0, 1, 15, 4, 0, 0);
        drain();
        if (sb.last_latency[1] != 6 || sb.last_latency[0] != 6) begin
          fail($sformatf("C5: retried head of VC 1 requested in cycle %0d, head of VC 0 in cycle %0d, expected 6 and 6",
                         sb.last_latency[1], sb.last_latency[0]));
        end
      end
      check_counters();

      slot_sweep_cases();

      // Failed intermediate entry taken by every head
      table_write(0, make_entry(20, 1, 21, 2, 2, 1), make_entry(22, 3, 23, 4, 1, 0));
      link.feed_mask = 8'hff;
      link.feed_min  = 1;
      link.feed_max  = 3;
      link.dest_low  = 12;
      link.dest_high = 31;
      link.feed_on   = 1;
      wait_cycles(400);
      drain();
      check_counters();

      // The same with refusals on one VC, so that heads are picked behind
      // refused tails and count only at their first evaluation
      u_alloc.refuse_permille = 400;
      link.feed_mask = 8'h10;
      link.feed_min  = 2;
      link.feed_max  = 2;
      link.feed_on   = 1;
      wait_cycles(600);
      drain();
      u_alloc.clear_refusals();
      link.feed_mask = 8'hff;
      link.feed_min  = 1;
      link.feed_max  = 3;
      check_counters();

      // A good, cheap intermediate wins over every minimal path
      table_write(0, make_entry(20, 1, 21, 2, 1, 0), make_entry(22, 3, 23, 4, 1, 0));
      set_estimate(20, 0, 0);
      set_estimate(20, 1, 0);
      link.feed_on = 1;
      wait_cycles(400);
      drain();
      check_counters();
      if (sb.nonmin == 0) begin
        fail("no head took the non-minimal path through switch 0");
      end

      // Random intermediates among a few bad entries
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'(link.rand_range(1, 65535)));
      end
      good = make_entry(24, 1, 25, 2, 2, 0);
      table_write(8, make_entry(26, 1, 27, 2, 2, 1), good);
      table_write(9, good, make_entry(28, 1, 29, 2, 1, 1));
      table_write(12, make_entry(26, 1, 27, 2, 2, 1), good);
      est_mode = 1;
      est_hold_min = 6;
      est_hold_max = 30;
      link.feed_on = 1;
      wait_cycles(600);
      drain();
      check_counters();
      link.dest_low  = 0;
      link.dest_high = -1;
      $display("parity: %0d heads, %0d non-minimal", sb.stat_heads_checked, sb.stat_nonmin_seen);
    endtask

    // ========================================================================
    // Credit run
    // ========================================================================

    task run_credit();
      logic [31:0] data;

      bring_up(1, 1, 7, 32, 59, 0);
      link.eject_permille = 0;

      // Overflow on VC 2 while its slots are held
      u_alloc.block_vc = 8'h04;
      for (int k = 0; k < 16; k++) begin
        link.queue_packet(2, 1, link.rand_range(0, 31), 0, 0, 0);
      end
      link.feed_mask = 8'hfb;
      link.feed_max  = 4;
      link.link_permille = 500;
      link.feed_on = 1;
      wait_sent(2, 0);
      wait_cycles(10);
      for (int k = 0; k < 2; k++) begin
        link.queue_packet(2, 1, link.rand_range(0, 31), 0, 0, 0);
        link.tx[2][k].ignore_credit = 1;
      end
      wait_sent(2, 0);
      wait_cycles(40);
      u_alloc.block_vc = 8'h00;
      drain();
      link.link_permille = 1000;
      check_counters();
      if (sb.drops != 2) begin
        fail($sformatf("%0d flits dropped, expected 2", sb.drops));
      end
      write_reg(STATUS, 32'h1);
      sb.status_drop = 0;
      expect_reg(STATUS, 32'h200, 32'h20f);

      // CREDIT write rules
      write_expect_error(CREDIT0, 32'h0808_0808);
      expect_reg(CREDIT0, 32'h1010_1010);
      set_ctrl(0, 1, 1);
      wait_cycles(10);
      if (lnk_rdy_o) begin
        fail("lnk_rdy_o still high after ENABLE was cleared");
      end
      write_expect_error(CREDIT1, 32'h4114_0c10);
      expect_reg(CREDIT1, 32'h1010_1010);
      set_credits(40, 8, 24, 4, 16, 12, 20, 4);
      expect_reg(CREDIT0, 32'h0418_0828);
      expect_reg(CREDIT1, 32'h0414_0c10);
      write_expect_error(CREDIT0, 32'h0418_0829);
      set_ctrl(1, 1, 1);
      drain();
      link.feed_mask = 8'hff;
      u_alloc.refuse_permille = 100;
      link.feed_on = 1;
      wait_cycles(1500);
      drain();
      u_alloc.clear_refusals();
      check_counters();

      // ENABLE cleared and set again while VC 0 holds 16 flits, then the
      // same with the partition changed while ENABLE is 0
      enable_with_flits(0);
      enable_with_flits(1);

      // Every slot held, then released while new flits take the freed slots.
      // The packet length changes from round to round, so that every slot
      // holds a head, a body and a tail in turn.
      for (int round = 0; round < 3; round++) begin
        int length;
        length = (round == 0) ? 1 : (round == 1) ? 4 : 2;
        u_alloc.block_vc = 8'hff;
        for (int v = 0; v < 8; v++) begin
          for (int k = 0; k < sb.credit[v] / length; k++) begin
            link.queue_packet(v, length, link.rand_range(0, 31), 0, 0, 0);
          end
        end
        for (int v = 0; v < 8; v++) begin
          wait_sent(v, 0);
        end
        wait_cycles(10);
        link.feed_mask = 8'hff;
        link.feed_min  = 1 + round;
        link.feed_max  = 6 + 4 * round;
        link.feed_on   = 1;
        u_alloc.block_vc = 8'h00;
        wait_cycles(200);
        drain();
      end

      // A core reset returns the default partition, but only after ENABLE
      @(negedge clk);
      core_reset_on();
      wait_cycles(20);
      @(negedge clk);
      core_reset_off();
      wait_cycles(200);
      if (lnk_rdy_o) begin
        fail("lnk_rdy_o rose after a core reset without ENABLE");
      end
      expect_reg(CREDIT0, 32'h1010_1010);
      set_switch(7, 32);
      set_errport(59);
      set_credits(8, 8, 8, 8, 32, 32, 16, 16);
      set_ctrl(1, 1, 1);
      drain();
      link.feed_on = 1;
      wait_cycles(1000);
      drain();
      check_counters();
    endtask

    // VC 0 holds 16 flits behind a blocked output, the last two of them the
    // start of an open packet. lnk_rdy_o must stay low until every slot is
    // free, the partner is then given exactly CREDIT of each VC, and the rest
    // of the open packet follows its head's route. With repartition set,
    // CREDIT of VC 0 drops to 4 while ENABLE is 0, below the 16 flits held.
    task enable_with_flits(bit repartition);
      longint drops_before;
      int     held;
      int     expected;

      drops_before = sb.drops;
      u_alloc.block_vc = 8'h01;
      for (int k = 0; k < 7; k++) begin
        link.queue_packet(0, 2, link.rand_range(0, 31), 0, 0, 0);
      end
      link.queue_packet(0, 5, link.rand_range(0, 31), 0, 0, 0);
      wait_sent(0, 3);
      link.link_mask[0] = 1'b0;
      wait_cycles(10);
      set_ctrl(0, 1, 1);
      if (repartition) begin
        set_credits(4, 20, 20, 16, 20, 16, 16, 16);
      end
      set_ctrl(1, 1, 1);
      wait_cycles(60);
      held     = sb.slots_held();
      expected = 19 - link.tx[0].size();
      if (lnk_rdy_o || held != expected) begin
        fail($sformatf("ENABLE with flits: lnk_rdy_o %0d with %0d slots occupied, expected 0 with %0d",
                       lnk_rdy_o, held, expected));
      end
      link.link_mask[0] = 1'b1;
      u_alloc.block_vc = 8'h00;
      while (sb.slots_held() != 0) begin
        @(negedge clk);
        if (lnk_rdy_o && sb.slots_held() != 0) begin
          fail($sformatf("ENABLE with flits: lnk_rdy_o high with %0d slots occupied", sb.slots_held()));
          break;
        end
      end
      drain();
      for (int v = 0; v < 8; v++) begin
        if (sb.partner[v] != sb.credit[v]) begin
          fail($sformatf("ENABLE with flits: partner holds %0d credits of VC %0d, CREDIT is %0d",
                         sb.partner[v], v, sb.credit[v]));
        end
      end

      // Full traffic on the new partition, with no drop of a credited flit
      link.feed_mask = 8'hff;
      link.feed_min  = 1;
      link.feed_max  = 8;
      u_alloc.refuse_permille = 150;
      link.feed_on = 1;
      wait_cycles(800);
      drain();
      u_alloc.clear_refusals();
      if (sb.drops != drops_before) begin
        fail($sformatf("ENABLE with flits: %0d flits dropped", sb.drops - drops_before));
      end
      check_counters();
    endtask

    // ========================================================================
    // Non-minimal path run
    // ========================================================================

    // Packets from switch 1 to switch 4 through intermediate 0 (seeds at zero)
    // cross switches 1, 2, 0, 3 and 4, with the port configured as the input
    // port of each in turn and fed with the flits of the previous hop.
    task hop_step(int own, bit terminal, int expect_hop, bit expect_poison,
                  logic [63:0] entry0, logic [63:0] entry4);
      int flits;

      set_ctrl(0, 1, terminal);
      set_switch(own, 8);
      table_write(0, entry0, make_entry(40, 1, 41, 2, 1, 0));
      table_write(2, entry4, make_entry(42, 1, 43, 2, 1, 0));
      set_ctrl(1, 1, terminal);
      drain();

      flits = captured_flit.size();
      capture = 1;
      if (flits == 0) begin
        for (int k = 0; k < 4; k++) begin
          link.queue_packet(4 * (k % 2), 1 + 2 * k, 4, 17 + k, 5, 1);
        end
      end else begin
        for (int k = 0; k < flits; k++) begin
          link.queue_flit(captured_flit.pop_front(), captured_side.pop_front());
          void'(captured_port.pop_front());
        end
      end
      drain();
      capture = 0;

      foreach (captured_side[k]) begin
        if (int'(captured_side[k][1:0]) != expect_hop || captured_side[k][6] != expect_poison) begin
          fail($sformatf("switch %0d sent flit %0d on VC %0d poison %0d, expected hop %0d poison %0d",
                         own, k, captured_side[k][2:0], captured_side[k][6], expect_hop, expect_poison));
        end
      end
      $display("nonmin: switch %0d sent %0d flits on hop %0d", own, captured_side.size(), expect_hop);
    endtask

    task run_nonmin();
      logic [63:0] unused;

      bring_up(1, 1, 1, 8, 58, 0);
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'h0);
      end
      est_mode  = 0;
      est_drive = '0;
      for (int cls = 0; cls < 2; cls++) begin
        set_estimate(10, cls, 30);
        set_estimate(11, cls, 31);
        set_estimate(12, cls, 1);
      end
      clear_counters();
      unused = make_entry(50, 1, 51, 2, 1, 0);

      // Source, intermediate hop, intermediate, last hop, ejection
      hop_step(1, 1, 0, 0, make_entry(12, 22, 13, 23, 2, 0), make_entry(10, 20, 11, 21, 2, 0));
      if (sb.nonmin != 4) begin
        fail($sformatf("%0d heads left the source on the non-minimal path, expected 4", sb.nonmin));
      end
      foreach (captured_port[k]) begin
        if (captured_port[k] != 12) begin
          fail($sformatf("source sent flit %0d to port %0d, expected 12", k, captured_port[k]));
        end
      end
      hop_step(2, 0, 1, 0, make_entry(14, 24, 15, 25, 1, 0), unused);
      hop_step(0, 0, 2, 0, unused, make_entry(16, 26, 17, 27, 2, 0));
      hop_step(3, 0, 3, 0, unused, make_entry(18, 28, 19, 29, 1, 0));
      hop_step(4, 0, 3, 0, unused, unused);

      // Hop 3 arriving away from its destination goes to the error port
      hop_step(3, 0, 3, 1, unused, make_entry(18, 28, 19, 29, 1, 0));
      foreach (captured_port[k]) begin
        if (captured_port[k] != sb.errport) begin
          fail($sformatf("hop overflow: flit %0d sent to port %0d, expected the error port %0d",
                         k, captured_port[k], sb.errport));
        end
      end
      check_counters();
      if (sb.hop_err != 4) begin
        fail($sformatf("hop overflow expected on 4 heads, model counted %0d", sb.hop_err));
      end

      // Ties between the minimal winner and the intermediate go by port
      captured_flit.delete();
      captured_side.delete();
      captured_port.delete();
      for (int cls = 0; cls < 2; cls++) begin
        set_estimate(12, cls, 15);
        set_estimate(9, cls, 15);
      end
      hop_step(1, 1, 0, 0, make_entry(12, 22, 13, 23, 2, 0), make_entry(10, 20, 11, 21, 2, 0));
      captured_flit.delete();
      captured_side.delete();
      captured_port.delete();
      hop_step(1, 1, 0, 0, make_entry(9, 22, 13, 23, 2, 0), make_entry(10, 20, 11, 21, 2, 0));
      check_counters();

      // Switch 0 has HOPS 0 and switches 16 to 31 are cheap but above COUNT
      set_ctrl(0, 1, 1);
      set_switch(1, 16);
      table_write(0, make_entry(12, 22, 13, 23, 0, 0), make_entry(12, 22, 13, 23, 1, 0));
      table_write(1, make_entry(10, 20, 11, 21, 2, 0), make_entry(10, 20, 11, 21, 2, 0));
      for (int word = 2; word < 16; word++) begin
        table_write(word, make_entry(12, 22, 13, 23, 1, 0), make_entry(12, 22, 13, 23, 1, 0));
      end
      est_drive = '0;
      for (int cls = 0; cls < 2; cls++) begin
        set_estimate(10, cls, 5);
        set_estimate(11, cls, 6);
        set_estimate(12, cls, 1);
      end
      set_ctrl(1, 1, 1);
      drain();
      link.eject_permille = 0;
      link.dest_low       = 2;
      link.dest_high      = 3;
      lone_generator(0, 16'hACE1);
      if (sb.n_int >= 2) begin
        lone_generator(1, 16'h5EED);
      end
      link.dest_low  = 0;
      link.dest_high = -1;
      check_counters();
    endtask

    // One generator samples at random while the other holds at switch 0. A
    // cheap intermediate weighs 3 against 10 for the minimal winner, so every
    // sample below COUNT must turn its head non-minimal.
    task lone_generator(int g, logic [15:0] value);
      longint taken;

      set_seed(g, value);
      set_seed(1 - g, 16'h0);
      taken = sb.stat_nonmin_seen;
      link.feed_mask = 8'hff;
      link.feed_min  = 1;
      link.feed_max  = 1;
      link.feed_on   = 1;
      wait_cycles(600);
      drain();
      taken = sb.stat_nonmin_seen - taken;
      $display("nonmin: generator %0d alone turned %0d heads non-minimal", g, taken);
      if (taken == 0) begin
        fail($sformatf("no head took an intermediate of generator %0d", g));
      end
    endtask

    // ========================================================================
    // Allocator refusal run
    // ========================================================================

    task run_refuse();
      bring_up(1, 1, 3, 512, 57, 0);
      link.eject_permille = 0;
      sb.fixed_choice     = 1;

      // One refusal mid-packet on a single VC
      link.feed_mask = 8'h20;
      link.feed_min  = 12;
      link.feed_max  = 12;
      link.feed_on   = 1;
      for (int k = 0; k < 40; k++) begin
        wait_cycles(link.rand_range(20, 45));
        u_alloc.body_refusals[5] = 1;
      end
      drain();

      // Refused heads on a single VC of single-flit packets
      link.feed_mask = 8'h02;
      link.feed_min  = 1;
      link.feed_max  = 1;
      link.feed_on   = 1;
      for (int k = 0; k < 60; k++) begin
        wait_cycles(link.rand_range(5, 20));
        u_alloc.head_refusals[1] = link.rand_range(1, 2);
        if (k % 3 == 0) begin
          u_alloc.rpt_refusals[1] = 1;
        end
      end
      drain();

      // Random refusals on one VC with mixed packets
      link.feed_mask = 8'h10;
      link.feed_min  = 1;
      link.feed_max  = 5;
      u_alloc.refuse_permille = 300;
      link.feed_on   = 1;
      wait_cycles(1500);
      drain();
      u_alloc.clear_refusals();
      check_counters();

      refused_tail_cases();
      repeat_mark_cases();
      refused_head_cases();
      alternate_refusals();
      kept_set_cases();
      slot_dest_cases();
      check_counters();
      $display("refuse: %0d chosen refusals, %0d forced by rule 1, %0d repeats ignored by rule 2",
               u_alloc.refused_chosen, u_alloc.refused_forced, u_alloc.refused_repeat);
      if (u_alloc.refused_forced == 0) begin
        fail("no refusal was forced by rule 1");
      end
    endtask

    // Case C2 (tail refused once) and case C1 (tail refused twice). VC 0
    // holds a two-flit packet A and then a single-flit packet B, so B's head
    // is picked early behind A's tail and is refused by rule 1.
    task refused_tail_cases();
      int forced_c2;
      int forced_c1;

      forced_c2 = 0;
      forced_c1 = 0;
      for (int k = 0; k < 24; k++) begin
        int refusals;
        int tail_at;
        int head_count;
        refusals = 1 + k % 2;
        request_log.delete();
        log_requests = 1;
        link.queue_packet(0, 2, link.rand_range(0, 31), 1, 0, 0);
        link.queue_packet(0, 1, link.rand_range(0, 31), 2, 0, 0);
        u_alloc.body_refusals[0] = refusals;
        drain();
        log_requests = 0;
        u_alloc.body_refusals[0] = 0;

        // B's head is repeat on every presentation after its first
        head_count = 0;
        foreach (request_log[i]) begin
          if (request_log[i].vc == 0 && request_log[i].head && request_log[i].tail) begin
            if (request_log[i].rpt != (head_count != 0)) begin
              fail($sformatf("C%0d: presentation %0d of the head of B has repeat %0d",
                             refusals == 1 ? 2 : 1, head_count, request_log[i].rpt));
            end
            head_count++;
          end
        end

        // After the forced refusal the tail comes next and is granted
        tail_at = -1;
        foreach (request_log[i]) begin
          if (i + 2 < request_log.size() && request_log[i].tail && !request_log[i].head
              && !request_log[i].granted && request_log[i + 1].cycle == request_log[i].cycle + 1
              && request_log[i + 1].head && !request_log[i + 1].granted) begin
            tail_at = i;
          end
        end
        if (tail_at >= 0 && refusals == 1) begin
          forced_c2++;
          if (request_log[tail_at + 2].head || !request_log[tail_at + 2].granted) begin
            fail($sformatf("C2: after the forced refusal VC 0 presented head %0d, granted %0d",
                           request_log[tail_at + 2].head, request_log[tail_at + 2].granted));
          end
        end
        if (tail_at >= 0 && refusals == 2) begin
          forced_c1++;
        end
      end
      $display("refuse: C2 reached %0d times, C1 %0d times", forced_c2, forced_c1);
      if (forced_c2 == 0 || forced_c1 == 0) begin
        fail("a head was never refused by rule 1 behind a refused tail");
      end
    endtask

    // A destination whose minimal ports differ from both of another's
    function int other_output(int dest);
      logic [63:0] first;
      logic [63:0] entry;
      first = sb.table_current(dest);
      for (int attempt = 0; attempt < 200; attempt++) begin
        int candidate;
        candidate = link.rand_range(0, sb.count - 1);
        entry     = sb.table_current(candidate);
        if (candidate != sb.own && candidate != dest && entry_usable(entry)
            && entry[5:0] != first[5:0] && entry[5:0] != first[17:12]
            && entry[17:12] != first[5:0] && entry[17:12] != first[17:12]) begin
          return candidate;
        end
      end
      return (dest + 1) % sb.count;
    endfunction

    // Repeat mark. VC 0 holds the tail T of packet A and then the head H of
    // packet B for another output. T is refused several times running and
    // every other request that the rules allow is granted. H is picked early
    // behind T and refused by rule 1, and from then on it is a repeat, which
    // must never follow another request of VC 0 directly. Otherwise rule 1
    // would exempt it while T is refused again, and H would pass T.
    task repeat_mark_cases();
      int reached;
      int longest;

      reached = 0;
      longest = 0;
      for (int k = 0; k < 20; k++) begin
        int dest_a;
        int refusals;
        int a_head;
        int t_grant;
        int h_grant;
        int h_count;
        int t_refused;
        bit h_forced;
        bit t_seen;

        dest_a   = link.rand_range(0, sb.count - 1);
        refusals = 2 + k % 5;
        request_log.delete();
        log_requests = 1;
        link.queue_packet(0, 2 + k % 3, dest_a, 1, 0, 0);
        link.queue_packet(0, 1 + k % 2, other_output(dest_a), 2, 0, 0);
        if (k % 4 == 3) begin
          link.queue_packet(1, 12, link.rand_range(0, sb.count - 1), 3, 0, 0);
        end
        u_alloc.tail_refusals[0] = refusals;
        drain();
        log_requests = 0;
        u_alloc.tail_refusals[0] = 0;

        a_head    = -1;
        t_grant   = -1;
        h_grant   = -1;
        h_count   = 0;
        t_refused = 0;
        h_forced  = 0;
        t_seen    = 0;
        foreach (request_log[i]) begin
          request_t r;
          r = request_log[i];
          if (r.vc != 0) begin
            continue;
          end
          if (r.rpt && i > 0 && request_log[i - 1].vc == 0 && request_log[i - 1].cycle == r.cycle - 1) begin
            fail($sformatf("repeat mark: repeat head of VC 0 in cycle %0d right after another request of VC 0",
                           r.cycle));
          end
          if (r.head && a_head < 0) begin
            a_head = i;
          end else if (r.tail && !r.head && t_grant < 0) begin
            t_seen = 1;
            if (r.granted) begin
              t_grant = i;
            end else begin
              t_refused++;
            end
          end else if (r.head && t_seen) begin
            if (r.rpt != (h_count != 0)) begin
              fail($sformatf("repeat mark: presentation %0d of H in cycle %0d has repeat %0d",
                             h_count, r.cycle, r.rpt));
            end
            if (t_grant < 0 && r.granted) begin
              fail($sformatf("repeat mark: H granted in cycle %0d before T", r.cycle));
            end
            if (t_grant < 0 && !r.granted && request_log[i - 1].vc == 0
                && request_log[i - 1].cycle == r.cycle - 1) begin
              h_forced = 1;
            end
            if (r.granted && h_grant < 0) begin
              h_grant = i;
            end
            h_count++;
          end
        end
        if (t_grant < 0 || h_grant < 0) begin
          fail($sformatf("repeat mark: T granted at log entry %0d, H at %0d", t_grant, h_grant));
        end
        if (t_refused != refusals) begin
          fail($sformatf("repeat mark: T refused %0d times, expected %0d", t_refused, refusals));
        end
        if (h_forced && h_count > 1) begin
          reached++;
        end
        if (t_refused > longest) begin
          longest = t_refused;
        end
      end
      $display("refuse: repeat mark reached %0d of 20 times, T refused up to %0d times running",
               reached, longest);
      if (reached < 10) begin
        fail("H was refused by rule 1 behind a refused T and presented again in fewer than 10 cases");
      end
    endtask

    // Case C3. A single-flit head refused once leaves exactly once, and VC 0
    // presents nothing after its grant while no other flit is stored.
    task refused_head_cases();
      for (int k = 0; k < 12; k++) begin
        int granted;
        request_log.delete();
        log_requests = 1;
        link.queue_packet(0, 1, link.rand_range(0, 31), 3, 0, 0);
        u_alloc.head_refusals[0] = 1;
        drain();
        wait_cycles(10);
        log_requests = 0;
        granted = 0;
        foreach (request_log[i]) begin
          if (granted != 0) begin
            fail($sformatf("C3: VC %0d presented in cycle %0d after its only flit was granted",
                           request_log[i].vc, request_log[i].cycle));
          end
          granted += request_log[i].granted;
        end
        if (granted != 1) begin
          fail($sformatf("C3: single-flit packet granted %0d times", granted));
        end
      end
    endtask

    // Case C7. Three-flit packets on one VC with every other cycle refused.
    // The scoreboard fails a request that names a flit already granted.
    task alternate_refusals();
      u_alloc.alternate = 1;
      for (int k = 0; k < 8; k++) begin
        link.queue_packet(0, 3, link.rand_range(0, 31), 4, 0, 0);
      end
      drain();
      u_alloc.clear_refusals();
    endtask

    // Intermediates kept per head. Minimal paths to switches 40 to 43 weigh
    // 126 and every other port at most 60, so a head takes any valid
    // intermediate. Each VC in turn receives 24 single-flit heads a few
    // cycles apart, every first presentation is refused and some repeats
    // too, so the kept sets rotate through the whole queue. The scoreboard
    // fails a head that changes its port between presentations, and an
    // intermediate sampled well before the head arrived.
    task kept_set_cases();
      for (int port = 0; port < 64; port++) begin
        for (int cls = 0; cls < 2; cls++) begin
          set_estimate(port, cls, port >= 60 ? 63 : link.rand_range(0, 15));
        end
      end
      table_write(20, make_entry(60, 1, 61, 2, 2, 0), make_entry(62, 3, 63, 4, 2, 0));
      table_write(21, make_entry(61, 5, 60, 6, 2, 0), make_entry(63, 7, 62, 8, 2, 0));
      for (int v = 0; v < 8; v++) begin
        u_alloc.head_refusals[v] = 24;
        u_alloc.rpt_refusals[v]  = 8;
        for (int k = 0; k < 24; k++) begin
          link.queue_packet(v, 1, 40 + k % 4, k, 0, 0);
          wait_cycles(link.rand_range(4, 24));
        end
        drain();
        u_alloc.clear_refusals();
      end
      est_drive = '0;
    endtask

    // Waits until the VCs of the mask have nothing to send, nothing stored and
    // every credit back
    task wait_vcs_idle(logic [7:0] mask);
      for (int waited = 0; waited < 1000; waited++) begin
        bit idle;
        idle = 1;
        for (int v = 0; v < 8; v++) begin
          if (mask[v] && (link.tx[v].size() != 0 || sb.queue[v].size() != 0 || sb.partner[v] != sb.credit[v])) begin
            idle = 0;
          end
        end
        if (idle) begin
          return;
        end
        @(negedge clk);
      end
      report_stuck();
    endtask

    // Refused heads against intermediate 511. A refused head is evaluated
    // again, and the scoreboard fails a head that changes its port between
    // presentations. Its restore comes from the records of flits in flight,
    // not from its slot, so the stored destination of each slot is checked
    // by the full buffer run. Every probe keeps switch 511, the one cheap
    // intermediate.
    // Seed FB3A puts generator 0 48 steps ahead of its run of sixteen ones,
    // where it samples 511 for eight cycles. The other generators hold at
    // switch 0, which has no route.
    task slot_dest_cases();
      longint window_first;
      longint window_last;
      longint start;

      drain();
      u_alloc.clear_refusals();

      // Port 9 is the one cheap port, and switch 511 leads to it
      est_mode  = 0;
      est_drive = '1;
      for (int cls = 0; cls < 2; cls++) begin
        set_estimate(9, cls, 0);
      end
      table_write(255, sb.table_current(510), make_entry(9, 10, 9, 10, 1, 0));
      table_write(0, make_entry(0, 0, 0, 0, 0, 0), sb.table_current(1));
      table_write(2, make_entry(20, 21, 22, 23, 1, 0), sb.table_current(5));
      for (int g = 1; g < sb.n_int; g++) begin
        set_seed(g, 16'h0);
      end

      // Arrival cycles whose heads take the samples of 511, one head a cycle
      wait_cycles(12);
      set_seed(0, 16'hFB3A);
      captured_flit.delete();
      captured_side.delete();
      captured_port.delete();
      captured_arrival.delete();
      capture = 1;
      for (int k = 0; k < 96; k++) begin
        link.queue_packet(k % 8, 1, 4, k % 64, 0, 1);
      end
      drain();
      capture = 0;
      window_first = -1;
      window_last  = -1;
      foreach (captured_flit[k]) begin
        if (captured_flit[k][24] == 1'b0 && captured_flit[k][23:15] == 9'd511) begin
          if (window_first < 0) begin
            window_first = captured_arrival[k] - apb_setup_cycle;
          end
          window_last = captured_arrival[k] - apb_setup_cycle;
        end
      end
      $display("refuse: intermediate 511 taken by heads arriving %0d to %0d cycles after the seed write",
               window_first, window_last);
      if (window_first < 0 || window_last - window_first < 5) begin
        fail("bench error: no window of intermediate 511 found");
        return;
      end
      start = window_first + (window_last - window_first - 3) / 2;

      // VCs 0 to 3 carry the probes, VCs 4 to 7 the held heads
      set_ctrl(0, 1, 1);
      set_credits(1, 1, 1, 1, 31, 31, 31, 31);
      set_ctrl(1, 1, 1);
      drain();
      u_alloc.block_vc = 8'hf0;

      // Each round fills four more slots from the bottom. The passing flit
      // takes the slot that the port reserved ahead for the next store, so
      // the held heads go where the probes were and the next probes above.
      for (int round = 0; round < 32; round++) begin
        int taken;

        wait_cycles(12);
        set_seed(0, 16'hFB3A);
        for (int v = 0; v < 4; v++) begin
          u_alloc.head_refusals[v] = 1;
        end
        if (sb.cyc >= apb_setup_cycle + start - 1) begin
          fail("bench error: seed write ended after the window of intermediate 511");
        end
        while (sb.cyc < apb_setup_cycle + start - 1) begin
          @(negedge clk);
        end
        captured_flit.delete();
        captured_side.delete();
        captured_port.delete();
        captured_arrival.delete();
        capture = 1;
        for (int v = 0; v < 4; v++) begin
          link.queue_packet(v, 1, 4, v, 0, 1);
        end
        wait_vcs_idle(8'h0f);
        capture = 0;
        taken = 0;
        foreach (captured_flit[k]) begin
          taken += (captured_flit[k][24] == 1'b0 && captured_flit[k][23:15] == 9'd511);
        end
        if (taken != 4) begin
          fail($sformatf("round %0d: %0d of 4 probes left through intermediate 511", round, taken));
        end

        link.queue_packet(0, 1, 4, 0, 0, 1);
        wait_vcs_idle(8'h01);
        if (round < 31) begin
          for (int v = 4; v < 8; v++) begin
            link.queue_packet(v, 1, 4, v, 0, 1);
            wait_sent(v, 0);
          end
        end
      end
      u_alloc.block_vc = 8'h00;
      drain();

      set_ctrl(0, 1, 1);
      set_credits(16, 16, 16, 16, 16, 16, 16, 16);
      set_ctrl(1, 1, 1);
      drain();
      est_drive = '0;
    endtask

    // ========================================================================
    // Head latency run
    // ========================================================================

    // Case C4. VC 1's head is refused once while VC 0 receives a single-flit
    // packet in every cycle, all granted. Heads in their first evaluation may
    // keep the slot, so only the cycles that none of them uses are counted,
    // and VC 1's repeat must come within 16 of those.
    task aged_repeat_cases();
      for (int k = 0; k < 4; k++) begin
        int refused_at;
        int repeat_at;
        int free_cycles;
        request_log.delete();
        log_requests = 1;
        u_alloc.head_refusals[1] = 1;
        link.queue_packet(1, 1, link.rand_range(0, 31), 5, 0, 0);
        wait_cycles(4 + k);
        for (int i = 0; i < 40; i++) begin
          link.queue_packet(0, 1, link.rand_range(0, 31), 6, 0, 0);
        end
        drain();
        log_requests = 0;

        refused_at = -1;
        repeat_at  = -1;
        foreach (request_log[i]) begin
          if (request_log[i].vc == 1 && refused_at < 0 && !request_log[i].granted) begin
            refused_at = i;
          end else if (request_log[i].vc == 1 && refused_at >= 0 && repeat_at < 0) begin
            repeat_at = i;
          end
        end
        if (refused_at < 0 || repeat_at < 0) begin
          fail("C4: VC 1 head was not refused and presented again");
          continue;
        end
        free_cycles = int'(request_log[repeat_at].cycle - request_log[refused_at].cycle) - 1;
        for (int i = refused_at + 1; i < repeat_at; i++) begin
          if (request_log[i].vc == 0 && request_log[i].head && !request_log[i].rpt) begin
            free_cycles--;
          end
        end
        $display("latency: C4 repeat of VC 1 after %0d cycles, %0d not taken by new heads",
                 request_log[repeat_at].cycle - request_log[refused_at].cycle, free_cycles);
        if (free_cycles > 16) begin
          fail($sformatf("C4: VC 1 repeat waited %0d cycles that no new head used", free_cycles));
        end
      end
    endtask

    // Aging against round robin. VC a's head is refused just before VC h
    // starts a run of new heads, one per link cycle, and a then waits behind
    // them for well over 16 cycles. Near the end of the run VC c, which
    // round robin takes before a, receives a body. The first slot that no
    // new head needs must go to a, the aged VC.
    task aged_order_cases();
      for (int a = 0; a < 8; a++) begin
        int h;
        int c;
        int a_repeat;
        int c_body;

        h = (a + 2) % 8;
        c = (a + 7) % 8;
        request_log.delete();
        log_requests = 1;
        link.link_mask = 8'h00;
        link.queue_packet(c, 2, link.rand_range(0, 31), 1, 0, 0);
        link.queue_packet(a, 1, link.rand_range(0, 31), 2, 0, 0);
        for (int k = 0; k < 40; k++) begin
          link.queue_packet(h, 1, link.rand_range(0, 31), 3, 0, 0);
        end
        link.link_mask[c] = 1'b1;
        wait_sent(c, 1);
        link.link_mask = 8'h00;
        wait_cycles(12);
        u_alloc.head_refusals[a] = 1;
        link.link_mask[a] = 1'b1;
        wait_sent(a, 0);
        link.link_mask = 8'h00;
        link.link_mask[h] = 1'b1;
        wait_sent(h, 6);
        link.link_mask = 8'h00;
        link.link_mask[c] = 1'b1;
        wait_sent(c, 0);
        link.link_mask = 8'h00;
        link.link_mask[h] = 1'b1;
        drain();
        link.link_mask = 8'hff;
        log_requests = 0;
        u_alloc.clear_refusals();

        a_repeat = -1;
        c_body   = -1;
        foreach (request_log[i]) begin
          if (request_log[i].vc == a && request_log[i].rpt && a_repeat < 0) begin
            a_repeat = i;
          end
          if (request_log[i].vc == c && !request_log[i].head && c_body < 0) begin
            c_body = i;
          end
        end
        if (a_repeat < 0 || c_body < 0) begin
          fail($sformatf("aging: VC %0d repeat at log entry %0d, VC %0d body at %0d", a, a_repeat, c, c_body));
        end else if (c_body < a_repeat) begin
          fail($sformatf("aging: VC %0d body in cycle %0d went before the repeat of VC %0d in cycle %0d",
                         c, request_log[c_body].cycle, a, request_log[a_repeat].cycle));
        end
      end
    endtask

    task run_latency();
      bring_up(1, 1, 3, 32, 56, 0);
      link.eject_permille = 0;
      est_mode = 1;
      est_hold_min = 1;
      est_hold_max = 10;

      // Seven VCs stream bodies while a head arrives on the eighth
      for (int round = 0; round < 2; round++) begin
        u_alloc.refuse_permille = round * 100;
        for (int k = 0; k < 48; k++) begin
          int h;
          h = k % 8;
          link.feed_mask    = 8'hff;
          link.feed_mask[h] = 1'b0;
          link.feed_min     = 16;
          link.feed_max     = 32;
          link.feed_on      = 1;
          wait_cycles(30);
          if (sb.queue[h].size() == 0 && link.tx[h].size() == 0) begin
            link.queue_packet(h, 1, link.rand_range(0, 31), 0, 0, 0);
          end
        end
        drain();
      end
      u_alloc.clear_refusals();
      aged_repeat_cases();
      aged_order_cases();

      // Body on an idle VC after its head's grant
      sb.body_watch = 1;
      for (int k = 0; k < 16; k++) begin
        int v;
        v = k % 8;
        link.queue_packet(v, 2, link.rand_range(0, 31), 0, 0, 0);
        link.link_mask = 8'h00;
        link.link_mask[v] = 1'b1;
        wait_sent(v, 1);
        link.link_mask = 8'h00;
        wait_cycles(20);
        link.link_mask = 8'hff;
        drain();
      end
      sb.body_watch = 0;
      check_counters();
      $display("latency: longest head-to-request %0d cycles, %0d body flits cut through",
               sb.stat_max_latency, sb.stat_body_watched);
    endtask

    // ========================================================================
    // Directed cases at exact cycles
    // ========================================================================

    // Flits go out by a script of VCs, one entry a cycle and -1 for an idle
    // cycle, while the mask holds every other flit back
    task send_script(int vcs[$]);
      link.link_mask = 8'h00;
      link.script    = vcs;
      while (link.script.size() != 0) begin
        @(negedge clk);
      end
      @(negedge clk);
    endtask

    // A script of first, then gap - 1 idle cycles, then second
    function void script_pair(int first, int gap, int second, ref int vcs[$]);
      vcs.delete();
      vcs.push_back(first);
      repeat (gap - 1) begin
        vcs.push_back(-1);
      end
      vcs.push_back(second);
    endfunction

    task start_log();
      request_log.delete();
      arrival_log.delete();
      credit_log.delete();
      captured_flit.delete();
      captured_side.delete();
      captured_port.delete();
      captured_arrival.delete();
      log_requests = 1;
      capture      = 1;
    endtask

    task stop_log();
      log_requests = 0;
      capture      = 0;
    endtask

    // Log entry of the first request of VC v from cycle from on, of a head
    // (head = 1), a body (0) or either (-1), or -1 if there is none
    function int find_request(int v, longint from, int head);
      foreach (request_log[i]) begin
        if (request_log[i].vc == v && request_log[i].cycle >= from
            && (head < 0 || int'(request_log[i].head) == head)) begin
          return i;
        end
      end
      return -1;
    endfunction

    // ========================================================================
    // Order run
    // ========================================================================

    // Switch 8 fails parity in every copy, switch 14 lies in the half of its
    // word that a flip of bit 7 of copy 0 breaks, and switches 10 and 11
    // take ports 40 to 43, which no head of switch 8 or 14 uses
    task order_table();
      table_write(4, make_entry(30, 1, 31, 2, 2, 1), make_entry(32, 1, 33, 2, 1, 0));
      table_write(5, make_entry(40, 1, 41, 2, 1, 0), make_entry(42, 1, 43, 2, 1, 0));
      table_write(7, make_entry(24, 1, 25, 2, 2, 0), make_entry(26, 1, 27, 2, 1, 0));
    endtask

    // Body order after a retried head (6.1, 4.7). The previous packet of VC
    // v left on port 40 or 41. Head H follows on the idle port, and its
    // destination read fails once or in every copy, so H waits a cycle for
    // the second read. Body B of H, gap cycles behind it, must be requested
    // after H with H's port and VC, and with poison when H goes to the
    // error port.
    task retried_head_order(int v, int gap, bit twice, bit refuse_body);
      int           script[$];
      int           head_at;
      int           body_at;
      longint       start;
      logic [127:0] flip;
      string        name;

      link.link_mask = 8'h00;
      link.queue_packet(v, 1, 10, 1, 0, 0);
      send_script('{v});
      drain();

      link.link_mask = 8'h00;
      link.queue_packet(v, 2, twice ? 8 : 14, 2, 0, 0);
      if (!twice) begin
        flip    = '0;
        flip[7] = 1'b1;
        link.tx[v][0].dest_flip = 1;
        link.tx[v][0].dest_mask = flip;
      end
      u_alloc.body_refusals[v] = refuse_body;
      script_pair(v, gap, v, script);
      start_log();
      send_script(script);
      link.link_mask = 8'hff;
      drain();
      stop_log();
      u_alloc.body_refusals[v] = 0;

      name = $sformatf("retried head (VC %0d, body %0d cycles behind)", v, gap);
      if (twice) begin
        name = {name, " to the error port"};
      end
      if (refuse_body) begin
        name = {name, " with the body refused"};
      end
      start = arrival_log.size() != 0 ? arrival_log[0].cycle : 0;
      head_at = find_request(v, start, 1);
      body_at = find_request(v, start, 0);
      if (head_at < 0 || body_at < 0) begin
        fail($sformatf("%s: head request at log entry %0d, body request at %0d", name, head_at, body_at));
        return;
      end
      if (request_log[body_at].cycle < request_log[head_at].cycle) begin
        fail($sformatf("%s: body requested in cycle %0d for port %0d, before its head in cycle %0d",
                       name, request_log[body_at].cycle - start, request_log[body_at].port,
                       request_log[head_at].cycle - start));
      end
      if (captured_side.size() != 2 || !captured_side[0][4] || captured_side[1][4]) begin
        fail($sformatf("%s: %0d flits left, the first with head %0d", name, captured_side.size(),
                       captured_side.size() ? captured_side[0][4] : 0));
        return;
      end
      if (captured_port[1] != captured_port[0] || captured_side[1][2:0] != captured_side[0][2:0]) begin
        fail($sformatf("%s: body left on port %0d VC %0d, its head on port %0d VC %0d", name,
                       captured_port[1], captured_side[1][2:0], captured_port[0], captured_side[0][2:0]));
      end
      if (twice && (captured_port[0] != sb.errport || !captured_side[0][6] || !captured_side[1][6])) begin
        fail($sformatf("%s: head on port %0d with poison %0d, body with poison %0d, expected the error port %0d",
                       name, captured_port[0], captured_side[0][6], captured_side[1][6], sb.errport));
      end
    endtask

    // Cut-through body against a withdrawn compare stage (6.3, 6.2). VC a
    // has an open packet whose head has left. VC b receives a head and four
    // bodies in cycles 0 to 4, its head is requested in cycle 5, its first
    // body is refused in cycle 6 and its second is withdrawn in cycle 7 by
    // rule 1. VC a's next body is on the link in cycle 6 and nothing else is
    // ready in its cycle 2, so it must be requested in cycle 8.
    task withdrawn_compare_case(int a, int b, bit tail);
      int     index;
      int     head_at;
      int     body_at;
      longint start;

      link.link_mask = 8'h00;
      link.queue_packet(a, tail ? 2 : 3, 10, 1, 0, 0);
      send_script('{a});
      wait_cycles(12);
      link.queue_packet(b, 5, 11, 2, 0, 0);
      u_alloc.body_refusals[b] = 1;
      start_log();
      send_script('{b, b, b, b, b, -1, a});
      link.link_mask = 8'hff;
      drain();
      stop_log();
      u_alloc.body_refusals[b] = 0;

      start   = arrival_log[0].cycle;
      head_at = find_request(b, start, 1);
      body_at = find_request(b, start, 0);
      if (head_at < 0 || body_at < 0 || request_log[head_at].cycle != start + 5 || !request_log[head_at].granted
          || request_log[body_at].cycle != start + 6 || request_log[body_at].granted) begin
        fail($sformatf("bench error: VC %0d head and first body not requested in cycles 5 and 6 as planned", b));
        return;
      end
      index = find_request(a, start, 0);
      if (index < 0 || request_log[index].cycle != start + 8) begin
        fail($sformatf("withdrawn compare stage: body of VC %0d on the link in cycle 6, VC %0d refused in cycle 6, requested in cycle %0d, expected 8",
                       a, b, index < 0 ? -1 : request_log[index].cycle - start));
      end
    endtask

    task run_order();
      bring_up(1, 1, 6, 32, 61, 0);
      link.eject_permille = 0;
      est_mode = 0;
      for (int port = 0; port < 64; port++) begin
        set_estimate(port, 0, 10 + port % 7);
        set_estimate(port, 1, 12 + port % 5);
      end
      order_table();
      clear_counters();

      for (int refuse_body = 0; refuse_body < 2; refuse_body++) begin
        for (int k = 0; k < 3; k++) begin
          for (int gap = 1; gap <= 7; gap++) begin
            retried_head_order(3 * k, gap, 0, refuse_body);
            retried_head_order(3 * k, gap, 1, refuse_body);
          end
        end
      end
      check_counters();

      withdrawn_compare_case(0, 1, 1);
      withdrawn_compare_case(1, 0, 0);
      withdrawn_compare_case(2, 5, 1);
      withdrawn_compare_case(7, 3, 0);
      withdrawn_compare_case(4, 6, 0);
      check_counters();
    endtask

    // ========================================================================
    // PARITY burst run
    // ========================================================================

    // PARITY under back-to-back failing heads (8.3). n single-flit heads in
    // consecutive cycles to switch 8, whose entry fails parity in every
    // copy, each fails twice, so PARITY counts 2n. The seeds are zero and
    // switch 0 is a good entry, so no intermediate read adds to the count.
    task parity_burst_case(int n);
      int          script[$];
      logic [31:0] count;

      clear_counters();
      link.link_mask = 8'h00;
      for (int k = 0; k < n; k++) begin
        link.queue_packet(k % 8, 1, 8, k % 64, 0, 0);
        script.push_back(k % 8);
      end
      send_script(script);
      link.link_mask = 8'hff;
      drain();
      read_reg(PARITY, count);
      if (count != 32'(2 * n)) begin
        fail($sformatf("PARITY after %0d failing heads in consecutive cycles reads %0d, expected %0d",
                       n, count, 2 * n));
      end
    endtask

    task run_parity_burst();
      bring_up(1, 1, 6, 32, 61, 0);
      link.eject_permille = 0;
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'h0);
      end
      table_write(0, make_entry(20, 1, 21, 2, 2, 0), make_entry(22, 3, 23, 4, 1, 0));
      table_write(4, make_entry(30, 1, 31, 2, 2, 1), make_entry(32, 1, 33, 2, 1, 0));
      for (int n = 1; n <= 16; n++) begin
        parity_burst_case(n);
      end
      check_counters();
    endtask

    // ========================================================================
    // Credit edge run
    // ========================================================================

    // Credit check at a returned credit (1, 3.2). CREDIT of VC v is 1 and
    // the partner holds that credit. The flit of cycle 0, a discarded body
    // or a single-flit packet that leaves, takes it, and a flit without
    // credit follows in cycle k. The first flit's credit is on lnk_crd_o in
    // cycle c and held by the partner from cycle c+1, so a flit up to cycle c
    // is dropped, counted in DROPS, and gets no credit back.
    task credit_edge_case(int v, bit discard, int k, ref int drops);
      int          script[$];
      logic [15:0] side;
      logic [31:0] count_before;
      logic [31:0] count;
      longint      start;
      longint      returned;
      int          credits;
      bit          dropped;
      string       name;

      link.link_mask = 8'h00;
      side      = '0;
      side[2:0] = v[2:0];
      side[3]   = v[2];
      if (discard) begin
        link.queue_flit(link.rand512(), side);
        link.queue_flit(link.rand512(), side);
      end else begin
        link.queue_packet(v, 1, 10, 1, 0, 0);
        link.queue_packet(v, 1, 10, 2, 0, 0);
      end
      link.tx[v][1].ignore_credit = 1;
      read_reg(DROPS, count_before);
      script_pair(v, k, v, script);
      start_log();
      send_script(script);
      link.link_mask = 8'hff;
      drain();
      wait_cycles(10);
      stop_log();

      name = $sformatf("credit edge (VC %0d, flit without credit in cycle %0d after a %0s)", v, k,
                       discard ? "discarded body" : "single-flit packet");
      start    = arrival_log.size() != 0 ? arrival_log[0].cycle : 0;
      returned = -1;
      credits  = 0;
      foreach (credit_log[i]) begin
        if (credit_log[i].credits[v]) begin
          credits++;
          if (returned < 0) begin
            returned = credit_log[i].cycle - start;
          end
        end
      end
      if (arrival_log.size() != 2 || returned < 0) begin
        fail($sformatf("bench error: %s: %0d flits sent, first credit in cycle %0d", name, arrival_log.size(), returned));
        return;
      end
      dropped = (k <= returned);
      drops  += dropped;
      read_reg(DROPS, count);
      if (count - count_before != 32'(dropped) || credits != (dropped ? 1 : 2)) begin
        fail($sformatf("%s: credit of cycle 0 returned in cycle %0d, DROPS rose by %0d, expected %0d, %0d credits returned, expected %0d",
                       name, returned, count - count_before, dropped, credits, dropped ? 1 : 2));
      end

      // Port and partner agree again after ENABLE is cleared and set
      set_ctrl(0, 1, 1);
      set_ctrl(1, 1, 1);
      drain();
    endtask

    task run_credit_edge();
      int drops;

      bring_up(1, 1, 7, 32, 59, 0);
      link.eject_permille = 0;
      set_ctrl(0, 1, 1);
      set_credits(16, 16, 1, 16, 16, 16, 16, 1);
      set_ctrl(1, 1, 1);
      drain();
      clear_counters();
      drops = 0;
      for (int pass = 0; pass < 2; pass++) begin
        int v;
        v = pass ? 7 : 2;
        for (int k = 1; k <= 6; k++) begin
          credit_edge_case(v, 1, k, drops);
        end
        for (int k = 1; k <= 14; k++) begin
          credit_edge_case(v, 0, k, drops);
        end
      end
      check_counters();
      $display("credit_edge: %0d flits without credit dropped", drops);
    endtask

    // ========================================================================
    // Table write across a core reset run
    // ========================================================================

    // Word 0 holds switch 0, which a head to switch 0 reads from copy 0 and
    // every head reads from copies 1 and up as its intermediate, since the
    // seeds are zero. The old entry leaves by port 20 at estimate 0 and the
    // new one by port 30 at estimate 10. Switch 2 is two hops away on ports
    // 40 and 41 at estimate 63, so a head to switch 2 takes the intermediate
    // and leaves by port 20 if any of copies 1 and up still holds the old
    // entry.
    task table_reset_setup();
      set_ctrl(0, 1, 1);
      set_switch(5, 8);
      set_errport(60);
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'h0);
      end
      set_ctrl(1, 1, 1);
      drain();
    endtask

    // A TBL_CMD write after two idle pclk cycles, with rst_n falling delay
    // ps after the pclk edge that ends its setup phase, and low for 12 clk
    // cycles. The access completes normally (7.2), so the word must be in
    // every copy afterwards (4.1).
    task table_write_across_reset(int delay);
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;
      string       name;

      table_write(0, make_entry(20, 1, 21, 2, 1, 0), make_entry(22, 3, 23, 4, 1, 0));
      stage_word(0, make_entry(30, 1, 31, 2, 1, 0), make_entry(22, 3, 23, 4, 1, 0));
      repeat (3) begin
        @(posedge pclk);
      end
      sb.table_started(0, make_entry(30, 1, 31, 2, 1, 0), make_entry(22, 3, 23, 4, 1, 0), sb.cyc);
      fork
        apb_access(1, TBL_CMD, 32'h1, data, error, aborted, waits);
        begin
          wait (apb_phase == 1);
          @(posedge pclk);
          #(delay / 1000.0);
          core_reset_on();
        end
      join
      name = $sformatf("table write with rst_n %0d ps after its setup phase", delay);
      if (error) begin
        fail($sformatf("%s: the write returned an error", name));
      end
      wait_cycles(12);
      core_reset_off();
      wait_cycles(40);
      table_reset_setup();
      wait_table_idle();
      sb.table_done(0, sb.cyc);
      wait_cycles(12);

      link.link_mask = 8'h00;
      link.queue_packet(0, 1, 0, 1, 0, 0);
      link.queue_packet(1, 1, 2, 2, 0, 0);
      start_log();
      send_script('{0, -1, -1, -1, 1});
      link.link_mask = 8'hff;
      drain();
      stop_log();
      if (captured_port.size() != 2) begin
        fail($sformatf("%s: %0d of 2 heads left", name, captured_port.size()));
      end else if (captured_port[0] != 30 || captured_port[1] != 30) begin
        fail($sformatf("%s: copy 0 %s the new word, copies 1 and up %s it (heads on ports %0d and %0d, expected 30 and 30)",
                       name, captured_port[0] == 30 ? "holds" : "lacks", captured_port[1] == 30 ? "hold" : "lack",
                       captured_port[0], captured_port[1]));
      end
    endtask

    task run_table_reset();
      read_id();
      set_ctrl(0, 1, 1);
      set_switch(5, 8);
      set_errport(60);
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'h0);
      end
      table_write(0, make_entry(20, 1, 21, 2, 1, 0), make_entry(22, 3, 23, 4, 1, 0));
      table_write(1, make_entry(40, 1, 41, 2, 2, 0), make_entry(42, 3, 43, 4, 1, 0));
      table_write(2, make_entry(44, 1, 45, 2, 1, 0), make_entry(46, 3, 47, 4, 1, 0));
      table_write(3, make_entry(48, 1, 49, 2, 1, 0), make_entry(50, 3, 51, 4, 1, 0));
      set_ctrl(1, 1, 1);
      drain();
      est_mode  = 0;
      est_drive = '0;
      for (int cls = 0; cls < 2; cls++) begin
        set_estimate(20, cls, 0);
        set_estimate(21, cls, 0);
        set_estimate(30, cls, 10);
        set_estimate(31, cls, 10);
        set_estimate(40, cls, 63);
        set_estimate(41, cls, 63);
      end
      for (int delay = 200; delay < 5000; delay += 400) begin
        table_write_across_reset(delay);
      end
      check_counters();
    endtask

    // ========================================================================
    // Reset pins run
    // ========================================================================

    // APB reset in an access phase (7.1). presetn falls in the access phase
    // of an ERRPORT write, edges pclk rising edges and offset ns after
    // penable rises, and stays low for low_cycles pclk cycles. The master
    // drops psel and penable as presetn falls, as AMBA APB asks. The access
    // is abandoned, no assertion of the design may fire, and the next
    // accesses complete normally.
    task apb_reset_in_access(int edges, real offset, int low_cycles, logic [5:0] value, ref int hits);
      logic [31:0] data;
      logic [31:0] previous;
      bit          error;
      bit          aborted;
      int          waits;
      bit          in_access;

      read_reg(ERRPORT, previous);
      repeat (3) begin
        @(posedge pclk);
      end
      in_access = 0;
      fork
        apb_access(1, ERRPORT, {26'b0, value}, data, error, aborted, waits);
        begin
          while (apb_phase != 2) begin
            @(posedge pclk);
          end
          repeat (edges) begin
            @(posedge pclk);
          end
          #(offset);
          in_access     = (apb_phase == 2);
          presetn_drive = 1'b0;
          apb_psel_i    = 1'b0;
          apb_penable_i = 1'b0;
        end
      join
      hits += in_access;
      #(5.0 * low_cycles);
      presetn_drive = 1'b1;

      read_reg(ERRPORT, data);
      if (data != previous && data != {26'b0, value}) begin
        fail($sformatf("ERRPORT reads %h after presetn in the write of %h, expected %h or %h",
                       data, value, previous, value));
      end
      write_reg(ERRPORT, {26'b0, ~value});
      expect_reg(ERRPORT, {26'b0, ~value});
      sb.errport = int'(~value);
    endtask

    // Reset pins close together (7.2). A core reset alone cuts packets on
    // several VCs. As it ends, presetn falls skew ps before rst_n rises, or
    // with apb_first set, rst_n falls again skew ps before presetn rises at
    // the end of an APB reset alone. A negative skew leaves a gap instead.
    // The records are cleared only if both pins are low at one clk edge,
    // which the scoreboard sees, so each cut packet gets its poisoned tail
    // otherwise. A short overlap between two clk edges stands in for the
    // skew of a gate that would combine the two pins ahead of one
    // synchronizer. With apb_first set the overlap stays between two clk
    // edges, because the core still sends flits for a few cycles after a
    // short overlap, and which of them the clear covers is not stated.
    task reset_overlap_case(bit apb_first, int skew);
      int tails;

      link.feed_mask = 8'hff;
      link.feed_min  = 8;
      link.feed_max  = 20;
      link.feed_on   = 1;
      wait_cycles(300);
      if (apb_first) begin
        @(negedge pclk);
        presetn_drive = 1'b0;
        wait_cycles(20);
        @(negedge clk);
        #0.2;
        if (skew >= 0) begin
          core_reset_on();
          #(skew / 1000.0);
          presetn_drive = 1'b1;
        end else begin
          presetn_drive = 1'b1;
          #(-skew / 1000.0);
          core_reset_on();
        end
      end else begin
        @(negedge clk);
        core_reset_on();
      end
      wait_cycles(12);
      tails = 0;
      for (int v = 0; v < 8; v++) begin
        tails += sb.tail_due[v];
      end
      if (tails < 2 && sb.records_cleared == 0) begin
        fail($sformatf("reset overlap: %0d packets open at the core reset, expected at least 2", tails));
      end
      wait_cycles(20);
      if (!apb_first) begin
        @(negedge clk);
        #0.2;
        if (skew >= 0) begin
          presetn_drive = 1'b0;
          #(skew / 1000.0);
          core_reset_off();
        end else begin
          core_reset_off();
          #(-skew / 1000.0);
          presetn_drive = 1'b0;
        end
        wait_cycles(20);
        @(negedge pclk);
        presetn_drive = 1'b1;
      end else begin
        @(negedge clk);
        core_reset_off();
      end
      wait_cycles(40);
      set_switch(3, 64);
      set_errport(62);
      set_ctrl(1, 1, 0);
      drain();
      for (int v = 0; v < 8; v++) begin
        if (sb.tail_due[v]) begin
          fail($sformatf("reset overlap (APB reset first %0d, skew %0d ps): no poisoned tail for VC %0d",
                         apb_first, skew, v));
        end
      end
      $display("resets: APB reset first %0d, skew %0d ps, %0d packets cut, records cleared %0d", apb_first, skew,
               tails, sb.records_cleared);
      check_counters();
    endtask

    task run_resets();
      int hits;
      int skews[8];

      skews = '{30, 60, -30, 200, 400, 700, 1100, -1100};

      bring_up(0, 1, 3, 64, 62, 0);
      hits = 0;
      for (int edges = 0; edges < 6; edges++) begin
        for (int low_cycles = 2; low_cycles <= 4; low_cycles++) begin
          apb_reset_in_access(edges, 0.7, low_cycles, 6'(edges + 8 * low_cycles), hits);
          apb_reset_in_access(edges, 3.1, low_cycles, 6'(edges + 8 * low_cycles + 1), hits);
        end
      end
      $display("resets: presetn fell in %0d of 36 access phases", hits);
      if (hits < 12) begin
        fail($sformatf("bench error: presetn fell in only %0d access phases", hits));
      end
      set_errport(62);
      foreach (skews[k]) begin
        reset_overlap_case(0, skews[k]);
        if (skews[k] < 300) begin
          reset_overlap_case(1, skews[k]);
        end
      end
    endtask

    // ========================================================================
    // Retry run
    // ========================================================================

    // Refused flits against a periodic allocator (6.2). The allocator is
    // busy in the cycles n with bit n mod period of busy_mask set. It
    // refuses every request then and, by rule 1, the next request of the
    // same VC. Every pattern leaves a cycle of each period free, so each of
    // the flits queued on VC v must leave within limit cycles.
    task periodic_case(int v, int period, longint busy_mask, int packets, int length, int limit);
      longint start;
      longint first_out;
      longint left;

      link.link_mask = 8'h00;
      for (int k = 0; k < packets; k++) begin
        link.queue_packet(v, length, 10 + k % 2, k, 0, 0);
      end
      u_alloc.busy_period = period;
      u_alloc.busy_mask   = busy_mask;
      start     = sb.cyc;
      first_out = out_flits;
      link.link_mask[v] = 1'b1;
      while ((link.tx[v].size() != 0 || sb.queue[v].size() != 0) && sb.cyc < start + limit) begin
        @(negedge clk);
      end
      wait_cycles(3);
      left = out_flits - first_out;
      if (left != packets * length) begin
        fail($sformatf("periodic allocator (period %0d, busy mask %0h): %0d of %0d flits of VC %0d left in %0d cycles",
                       period, busy_mask, left, packets * length, v, limit));
      end
      u_alloc.busy_period = 0;
      u_alloc.busy_mask   = 0;
      link.link_mask = 8'hff;
      drain();
    endtask

    // Two refusals close together (6.2). Heads, or first bodies of packets
    // whose heads have left, arrive on VCs a and b gap cycles apart, and the
    // first request of each is refused. Each must be presented again 7 + b
    // cycles after its refused request, b being bit 0 of the retry seed. A
    // body of VC c, whose head has left, arrives so that its cycle 2 falls
    // between the refusals and the returns, and must take that slot (6.3).
    task overlapping_refusals(int a, int b, int c, int gap, bit bodies);
      int     script[$];
      int     first[2];
      int     second[2];
      int     vcs[2];
      int     body_at;
      int     expected;
      longint start;
      longint body_arrival;

      vcs = '{a, b};
      link.link_mask = 8'h00;
      link.queue_packet(c, 2, 10, 3, 0, 0);
      script = '{c};
      if (bodies) begin
        link.queue_packet(a, 3, 11, 1, 0, 0);
        link.queue_packet(b, 3, 11, 2, 0, 0);
        script = '{a, b, c};
      end
      send_script(script);
      wait_cycles(20);

      foreach (vcs[i]) begin
        if (!bodies) begin
          link.queue_packet(vcs[i], 1, 10, 5 + i, 0, 0);
          u_alloc.head_refusals[vcs[i]] = 1;
        end else begin
          u_alloc.body_refusals[vcs[i]] = 1;
        end
      end
      script_pair(a, gap, b, script);
      while (script.size() < (bodies ? 6 : 9)) begin
        script.push_back(-1);
      end
      script.push_back(c);
      start_log();
      send_script(script);
      link.link_mask = 8'hff;
      drain();
      stop_log();
      u_alloc.clear_refusals();

      start    = arrival_log[0].cycle;
      expected = 7 + int'(RETRY_SEED[0]);
      foreach (vcs[i]) begin
        first[i]  = find_request(vcs[i], start, -1);
        second[i] = first[i] < 0 ? -1 : find_request(vcs[i], request_log[first[i]].cycle + 2, -1);
        if (first[i] < 0 || second[i] < 0 || request_log[first[i]].granted) begin
          fail($sformatf("bench error: VC %0d was not refused and presented again", vcs[i]));
          return;
        end
      end
      if (request_log[second[0]].cycle - request_log[first[0]].cycle != expected
          || request_log[second[1]].cycle - request_log[first[1]].cycle != expected) begin
        fail($sformatf("refusals %0d cycles apart: VC %0d presented again %0d cycles after its refusal, VC %0d after %0d, expected %0d and %0d",
                       request_log[first[1]].cycle - request_log[first[0]].cycle, a,
                       request_log[second[0]].cycle - request_log[first[0]].cycle, b,
                       request_log[second[1]].cycle - request_log[first[1]].cycle, expected, expected));
      end
      body_arrival = -1;
      foreach (arrival_log[i]) begin
        if (int'(arrival_log[i].side[2:0]) == c && body_arrival < 0) begin
          body_arrival = arrival_log[i].cycle;
        end
      end
      body_at = find_request(c, start, 0);
      if (body_arrival < 0 || body_at < 0 || request_log[body_at].cycle != body_arrival + 2) begin
        fail($sformatf("refusals %0d cycles apart: body of VC %0d on the link in cycle %0d requested in cycle %0d, expected %0d",
                       gap, c, body_arrival - start, body_at < 0 ? -1 : request_log[body_at].cycle - start,
                       body_arrival + 2 - start));
      end
    endtask

    // Random refusals on every VC, each rewind checked by the scoreboard
    task random_refusals(int permille, int cycles);
      u_alloc.refuse_permille = permille;
      link.feed_mask = 8'hff;
      link.feed_min  = 1;
      link.feed_max  = 6;
      link.feed_on   = 1;
      wait_cycles(cycles);
      drain(8000);
      u_alloc.clear_refusals();
    endtask

    task run_retry();
      bring_up(1, 1, 3, 32, 56, 0);
      link.eject_permille = 0;

      // One busy cycle in each period, 30 flits
      for (int period = 2; period <= 16; period++) begin
        for (int phase = 0; phase < period; phase++) begin
          periodic_case((period + phase) % 8, period, 64'h1 << phase, 6, 5, 3000);
        end
      end

      // One free cycle in each period, 3 flits
      for (int period = 2; period <= 12; period++) begin
        for (int phase = 0; phase < period; phase++) begin
          periodic_case(phase % 8, period, ((64'h1 << period) - 1) & ~(64'h1 << phase), 3, 1, 3000);
        end
      end
      check_counters();

      for (int k = 0; k < 8; k++) begin
        overlapping_refusals(k, (k + 3) % 8, (k + 5) % 8, 1 + k % 2, k / 4);
      end
      check_counters();

      random_refusals(200, 3000);
      random_refusals(500, 3000);
      check_counters();
      $display("retry: %0d rewinds checked, %0d presented after their due cycle", sb.stat_rewinds,
               sb.stat_rewinds_late);
    endtask

    // ========================================================================
    // Full buffer run
    // ========================================================================

    // A flit that joins a list of two or more unpicked flits reaches the
    // pick pointers through the metadata read port, so its head, tail,
    // poison, phase and destination come back from its slot. Each round
    // blocks the allocator at rest until all 128 slots are held, then grants
    // every request while the link refills the freed slots at the ends of
    // long lists, and drains. The allocator is never blocked while flits
    // stream, because refusals of several VCs in a row can leave three slots
    // empty while another VC waits, which the scoreboard takes for a stall.
    task full_buffer_rounds(int rounds, int cycles, ref int filled);
      for (int round = 0; round < rounds; round++) begin
        int waited;

        u_alloc.block_vc = 8'hff;
        link.feed_on     = 1;
        waited = 0;
        while (sb.slots_held() < 128 && waited < 1000) begin
          @(negedge clk);
          waited++;
        end
        if (sb.slots_held() != 128) begin
          fail($sformatf("full buffer: %0d of 128 slots occupied after %0d cycles", sb.slots_held(), waited));
        end else begin
          filled++;
        end

        // Released at a random point against the seed writes
        wait_cycles(link.rand_range(0, 24));
        u_alloc.block_vc = 8'h00;
        wait_cycles(cycles);
        drain();
      end
    endtask

    function bit took_511(int k);
      return captured_flit[k][24] == 1'b0 && captured_flit[k][23:15] == 9'd511;
    endfunction

    // A stored destination shows only when a head's intermediate equals it,
    // which removes that candidate. The terminal-facing rounds therefore
    // offer switch 0, the power-up value of a cleared slot, and switch 511,
    // that of a slot that powers up to ones, each on port 9, the only cheap
    // port. The network-facing rounds carry mixed packets with both phases.
    // Every switch up to 511 still holds the entry written by the refusal
    // run, so the count goes back to 512.
    task run_full_buffer();
      logic [15:0] window_seed;
      longint      writes[$];
      longint      offsets[$];
      bit          streaming;
      int          filled;
      int          low;
      int          high;
      int          checked;

      set_ctrl(0, 1, 1);
      set_switch(3, 512);
      set_ctrl(1, 1, 1);
      drain();
      u_alloc.clear_refusals();
      est_mode  = 0;
      est_drive = '1;
      for (int cls = 0; cls < 2; cls++) begin
        set_estimate(9, cls, 0);
      end
      table_write(0, make_entry(9, 10, 9, 10, 1, 0), sb.table_current(1));
      table_write(2, make_entry(20, 21, 22, 23, 2, 0), make_entry(24, 25, 26, 27, 2, 0));
      table_write(255, sb.table_current(510), make_entry(9, 10, 9, 10, 1, 0));
      link.eject_permille  = 0;
      link.poison_permille = 300;
      link.dest_low        = 4;
      link.dest_high       = 5;
      link.feed_mask       = 8'hff;
      link.feed_min        = 1;
      link.feed_max        = 1;
      filled = 0;

      // Intermediate 0, with every choice decided by the scoreboard
      for (int g = 0; g < 3; g++) begin
        set_seed(g, 16'h0);
      end
      full_buffer_rounds(12, 100, filled);

      // Intermediate 511, eight cycles from four cycles after each load of
      // generator 0, and no candidate from the others. The scoreboard cannot
      // decide these choices, so the capture is checked below.
      table_write(0, make_entry(0, 0, 0, 0, 0, 0), sb.table_current(1));
      window_seed = 16'hFB3A;
      for (int k = 0; k < 44; k++) begin
        window_seed = lfsr_next(window_seed);
      end
      captured_flit.delete();
      captured_side.delete();
      captured_port.delete();
      captured_arrival.delete();
      captured_marked.delete();
      captured_definite.delete();

      // The scoreboard learns a seed only when its write completes, so the
      // first load is made at rest
      set_seed(0, window_seed);
      wait_cycles(40);
      capture   = 1;
      streaming = 1;
      fork
        begin
          full_buffer_rounds(32, 100, filled);
          streaming = 0;
        end
        while (streaming) begin
          set_seed(0, window_seed);
          writes.push_back(apb_setup_cycle);
          wait_cycles(link.rand_range(0, 8));
        end
      join
      capture = 0;

      // Offset of each head's first presentation from the latest seed
      // write. A head presented early, ahead of a refusal, is left out,
      // since it may have taken its sample before that write.
      foreach (captured_flit[k]) begin
        longint offset;

        offset = -1;
        if (captured_side[k][4] && captured_marked[k] == captured_definite[k]) begin
          for (int i = writes.size() - 1; i >= 0 && offset < 0; i--) begin
            if (writes[i] <= captured_marked[k]) begin
              offset = captured_marked[k] - writes[i];
            end
          end
        end
        offsets.push_back(offset);
      end

      // Window of 511, then every head first presented in it
      low  = -1;
      high = -1;
      foreach (offsets[k]) begin
        if (offsets[k] >= 0 && took_511(k)) begin
          if (low < 0 || offsets[k] < low) begin
            low = offsets[k];
          end
          if (offsets[k] > high) begin
            high = offsets[k];
          end
        end
      end
      if (low < 0 || high - low != 7) begin
        fail($sformatf("full buffer: heads took intermediate 511 when first presented %0d to %0d cycles after a seed write, expected eight cycles",
                       low, high));
      end
      checked = 0;
      foreach (offsets[k]) begin
        if (low >= 0 && offsets[k] >= low && offsets[k] <= high) begin
          checked++;
          if (!took_511(k)) begin
            fail($sformatf("full buffer: head to switch %0d from cycle %0d, first presented %0d cycles after a seed write, did not take intermediate 511",
                           captured_flit[k][8:0], captured_arrival[k], offsets[k]));
          end
        end
      end
      $display("full_buffer: %0d heads first presented %0d to %0d cycles after a seed write took intermediate 511",
               checked, low, high);

      // Network-facing, mixed packets to any switch
      set_ctrl(0, 1, 0);
      set_ctrl(1, 1, 0);
      drain();
      link.eject_permille = 50;
      link.dest_low       = 0;
      link.dest_high      = -1;
      link.feed_max       = 3;
      full_buffer_rounds(32, 100, filled);
      $display("full_buffer: %0d rounds with all 128 slots held", filled);

      set_ctrl(0, 1, 1);
      set_ctrl(1, 1, 1);
      drain();
      link.poison_permille = 0;
      link.feed_max        = 8;
      est_drive = '0;
      check_counters();
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  irp_runs runs;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    link = new(sb, seed);
    u_alloc.set_seed(seed);
    sb.test_name = test_name;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    runs = new();
    runs.power_on_reset();
    case (test_name)
      "workload":   runs.run_workload();
      "random":     runs.run_random();
      "reset_core": runs.run_reset_core();
      "reset_apb": begin
        runs.run_reset_apb();
        runs.run_resets();
      end
      "table": begin
        runs.run_table();
        runs.run_table_reset();
        runs.run_parity_burst();
      end
      "ecc":        runs.run_ecc();
      "parity":     runs.run_parity();
      "credit": begin
        runs.run_credit();
        runs.run_credit_edge();
      end
      "nonmin":     runs.run_nonmin();
      "refuse": begin
        runs.run_refuse();
        runs.run_retry();
        runs.run_full_buffer();
      end
      "latency": begin
        runs.run_latency();
        runs.run_order();
      end
      default:      sb.fail($sformatf("unknown test %s", test_name));
    endcase

    runs.wait_cycles(20);
    $display("%s: %0d heads checked, %0d choices decided, %0d non-minimal, %0d refusals, %0d cycles",
             test_name, sb.stat_heads_checked, sb.stat_choices_decided, sb.stat_nonmin_seen,
             sb.stat_refused, sb.cyc);
    if (sb.errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", sb.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog at cycle %0d", sb.cyc);
    $error("watchdog");
    $finish;
  end

endmodule
