// ============================================================================
// irp_xcheck_tb.sv
// Four-state reset check and body flit routes
// ============================================================================

`timescale 1ns / 1ps

// The kit ships Verilog models of its RVT cells only, so the LVT clock gate
// that irp_icg instantiates is mapped onto the RVT model of the same function.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

module irp_xcheck_tb;

  localparam int SYNC_DEPTH  = 2;
  localparam int RESET_HOLD  = 40;
  localparam int RUN_CYCLES  = 800;

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] SWITCH    = 12'h004;
  localparam logic [11:0] ERRPORT   = 12'h008;
  localparam logic [11:0] TBL_INDEX = 12'h030;
  localparam logic [11:0] TBL_DATA0 = 12'h034;
  localparam logic [11:0] TBL_CMD   = 12'h044;
  localparam logic [11:0] STATUS    = 12'h050;
  localparam logic [11:0] FLITS_OUT = 12'h084;
  localparam logic [11:0] ID        = 12'h0FC;
  localparam logic [11:0] UNMAPPED  = 12'h7F0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  // pclk edges never line up with clk edges
  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Data buses idle at X, every other input at a defined value
  logic         rst_n         = 1'b0;
  logic         presetn       = 1'b0;
  logic         lnk_valid_i   = 1'b0;
  logic [511:0] lnk_flit_i    = 'x;
  logic [15:0]  lnk_side_i    = '0;
  logic [7:0]   lnk_crd_o;
  logic         lnk_rdy_o;
  logic [767:0] est_i;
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
  logic         apb_psel_i    = 1'b0;
  logic         apb_penable_i = 1'b0;
  logic         apb_pwrite_i  = 1'b0;
  logic [11:0]  apb_paddr_i   = '0;
  logic [31:0]  apb_pwdata_i  = 'x;
  logic [31:0]  apb_prdata_o;
  logic         apb_pready_o;
  logic         apb_pslverr_o;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  // Fixed, unequal estimates
  initial begin
    for (int slot = 0; slot < 128; slot++) begin
      est_i[6 * slot +: 6] = 6'(1 + slot % 7);
    end
  end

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

  // ==========================================================================
  // Allocator
  // ==========================================================================

  // Every request is granted except the first head of each VC set in
  // refuse_head. Both allocator rules of the interface datasheet are kept.
  logic [7:0] refuse_head  = '0;
  bit         forced       = 0;
  int         forced_vc    = 0;
  bit         last_granted = 0;
  int         last_vc      = 0;
  int         refusals     = 0;
  bit         decision;

  initial sa_gnt_i = 1'b0;

  always @(posedge clk) begin
    int vc;
    bit refuse;
    vc       = int'(sa_req_ivc_o);
    decision = 0;
    refuse   = 0;
    if (sa_req_valid_o === 1'b1) begin
      if (forced && forced_vc == vc && sa_req_rpt_o !== 1'b1) begin
        decision = 0;
      end else if (sa_req_rpt_o === 1'b1 && last_granted && last_vc == vc) begin
        decision = 0;
      end else if (sa_req_head_o === 1'b1 && sa_req_rpt_o !== 1'b1 && refuse_head[vc]) begin
        refuse_head[vc] = 1'b0;
        refuse          = 1;
        refusals++;
      end else begin
        decision = 1;
      end
    end
    forced       = refuse;
    forced_vc    = vc;
    last_granted = decision;
    last_vc      = vc;
  end

  always @(negedge clk) begin
    sa_gnt_i <= decision;
  end

  // ==========================================================================
  // Unknown monitor
  // ==========================================================================

  localparam int SIGNALS = 14;

  int    cycle          = 0;
  int    reset_start    = -1;
  int    start          = -1;
  int    reset_sampled  = 0;
  int    sampled        = 0;
  int    requests       = 0;
  int    repeats        = 0;
  int    sent_flits     = 0;
  bit    released       = 0;
  bit    reset_taken    = 0;
  string names[SIGNALS];
  int    reset_unknowns[SIGNALS];
  int    unknowns[SIGNALS];

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      reset_unknowns[i] = 0;
      unknowns[i]       = 0;
    end
  end

  // Stimulus that did not take effect would make the check hollow
  int problems = 0;

  task automatic problem(string message);
    problems++;
    $display("FAIL  %s", message);
  endtask

  // The first unknown value of each output in each window is printed
  task automatic report_unknown(int index, string name, string value);
    names[index] = name;
    if (!released) begin
      if (reset_unknowns[index] == 0) begin
        $display("UNKNOWN in reset, cycle %0d: %s = %s", cycle - reset_start, name, value);
      end
      reset_unknowns[index]++;
    end else begin
      if (unknowns[index] == 0) begin
        $display("UNKNOWN after reset, cycle %0d: %s = %s", cycle - start, name, value);
      end
      unknowns[index]++;
    end
  endtask

  // The pclk registers take reset at the first pclk edge with both
  // synchronized resets low
  always @(posedge pclk) begin
    if (!released && dut.rst_core_n === 1'b0 && dut.rst_apb_pclk_n === 1'b0) begin
      reset_taken = 1;
    end
  end

  // Windows open at a clk edge after the synchronized resets settle, plus
  // the synchronizer depth
  always @(posedge clk) begin
    cycle++;
    if (!released && reset_taken && reset_start < 0) begin
      reset_start = cycle + SYNC_DEPTH;
    end
    if (released && start < 0 && dut.rst_core_n === 1'b1 && dut.rst_apb_pclk_n === 1'b1) begin
      start = cycle + SYNC_DEPTH;
    end
  end

  // Sampled mid-cycle, where every output has settled
  always @(negedge clk) begin
    if ((!released && reset_start >= 0 && cycle >= reset_start) || (start >= 0 && cycle >= start)) begin
      if (released) begin
        sampled++;
      end else begin
        reset_sampled++;
      end
      if ($isunknown(lnk_rdy_o))      report_unknown(0, "lnk_rdy_o", $sformatf("%b", lnk_rdy_o));
      if ($isunknown(lnk_crd_o))      report_unknown(1, "lnk_crd_o", $sformatf("%b", lnk_crd_o));
      if ($isunknown(xb_valid_o))     report_unknown(2, "xb_valid_o", $sformatf("%b", xb_valid_o));
      if ($isunknown(sa_req_valid_o)) report_unknown(3, "sa_req_valid_o", $sformatf("%b", sa_req_valid_o));
      if ($isunknown(sa_req_rpt_o))   report_unknown(4, "sa_req_rpt_o", $sformatf("%b", sa_req_rpt_o));
      if ($isunknown(sa_req_head_o))  report_unknown(5, "sa_req_head_o", $sformatf("%b", sa_req_head_o));
      if ($isunknown(sa_req_tail_o))  report_unknown(6, "sa_req_tail_o", $sformatf("%b", sa_req_tail_o));
      if ($isunknown(apb_pready_o))   report_unknown(7, "apb_pready_o", $sformatf("%b", apb_pready_o));
      if ($isunknown(apb_pslverr_o))  report_unknown(8, "apb_pslverr_o", $sformatf("%b", apb_pslverr_o));
      if ($isunknown(scan_out))       report_unknown(9, "scan_out", $sformatf("%b", scan_out));

      // Request fields and crossbar sideband qualify a transfer while valid
      if (sa_req_valid_o === 1'b1) begin
        requests++;
        repeats += (sa_req_rpt_o === 1'b1);
        if ($isunknown(sa_req_port_o)) report_unknown(10, "sa_req_port_o", $sformatf("%b", sa_req_port_o));
        if ($isunknown(sa_req_vc_o))   report_unknown(11, "sa_req_vc_o", $sformatf("%b", sa_req_vc_o));
        if ($isunknown(sa_req_ivc_o))  report_unknown(12, "sa_req_ivc_o", $sformatf("%b", sa_req_ivc_o));
      end
      if (xb_valid_o === 1'b1) begin
        sent_flits++;
        if ($isunknown(xb_side_o)) report_unknown(13, "xb_side_o", $sformatf("%b", xb_side_o));
      end
    end
  end

  // ==========================================================================
  // Body routes
  // ==========================================================================

  // A body or tail request must carry the port and VC of the latest
  // presentation of its packet's head on the same input VC. On the crossbar
  // it must also carry its head's VC, class and poison. This top sends no
  // poisoned flit, so poison there comes only from a head that went to the
  // error port, and the whole packet carries it.
  typedef struct packed {
    logic       valid;
    logic       head;
    logic [2:0] ivc;
    logic [5:0] port;
    logic [2:0] vc;
  } request_record_t;

  request_record_t request_now;
  request_record_t answered      = '0;
  request_record_t leaving       = '0;
  bit              head_presented[8];
  logic [5:0]      head_port[8];
  logic [2:0]      head_vc[8];
  bit              head_sent[8];
  logic [15:0]     head_side[8];
  int              body_requests = 0;
  int              body_flits    = 0;

  initial begin
    for (int v = 0; v < 8; v++) begin
      head_presented[v] = 0;
      head_port[v]      = '0;
      head_vc[v]        = '0;
      head_sent[v]      = 0;
      head_side[v]      = '0;
    end
  end

  always @(posedge clk) begin
    int v;
    request_now.valid = sa_req_valid_o === 1'b1;
    request_now.head  = sa_req_head_o === 1'b1;
    request_now.ivc   = sa_req_ivc_o;
    request_now.port  = sa_req_port_o;
    request_now.vc    = sa_req_vc_o;

    // Crossbar flit of the request granted in the previous cycle
    if (released && (xb_valid_o === 1'b1) != leaving.valid) begin
      problem($sformatf("crossbar valid %b in cycle %0d, granted request %0b",
                        xb_valid_o, cycle, leaving.valid));
    end
    if (xb_valid_o === 1'b1 && leaving.valid) begin
      v = int'(leaving.ivc);
      if (leaving.head) begin
        head_sent[v] = 1;
        head_side[v] = xb_side_o;
      end else begin
        body_flits++;
        if (!head_sent[v]) begin
          problem($sformatf("body flit of input VC %0d sent in cycle %0d before any head", v, cycle));
        end else if (xb_side_o[3:0] !== head_side[v][3:0] || xb_side_o[6] !== head_side[v][6]) begin
          problem($sformatf("body flit of input VC %0d sent in cycle %0d: VC %0d poison %b, its head VC %0d poison %b",
                            v, cycle, xb_side_o[2:0], xb_side_o[6], head_side[v][2:0], head_side[v][6]));
        end
      end
    end
    leaving = (answered.valid && sa_gnt_i === 1'b1) ? answered : '0;

    // Request of this cycle
    if (request_now.valid) begin
      v = int'(request_now.ivc);
      if (request_now.head) begin
        head_presented[v] = 1;
        head_port[v]      = request_now.port;
        head_vc[v]        = request_now.vc;
      end else begin
        body_requests++;
        if (!head_presented[v]) begin
          problem($sformatf("body request of input VC %0d in cycle %0d before any head", v, cycle));
        end else if (request_now.port !== head_port[v] || request_now.vc !== head_vc[v]) begin
          problem($sformatf("body request of input VC %0d in cycle %0d: port %0d VC %0d, its head port %0d VC %0d",
                            v, cycle, request_now.port, request_now.vc, head_port[v], head_vc[v]));
        end
      end
    end
    answered = request_now;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] read_data;
  bit          read_error;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel_i    = 1'b1;
    apb_pwrite_i  = write;
    apb_paddr_i   = addr;
    apb_pwdata_i  = write ? data : 'x;
    @(negedge pclk);
    apb_penable_i = 1'b1;
    waits         = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready_o !== 1'b1 && waits < 100);
    read_data  = apb_prdata_o;
    read_error = apb_pslverr_o;
    if (waits >= 100) begin
      $display("FAIL  APB access to %h never completed", addr);
      $fatal(1);
    end
    @(negedge pclk);
    apb_psel_i    = 1'b0;
    apb_penable_i = 1'b0;
    apb_pwrite_i  = 1'b0;
    apb_paddr_i   = '0;
    apb_pwdata_i  = 'x;
  endtask

  // Table entry with even parity over its 64 bits
  function automatic logic [63:0] entry(int p0_port, int p0_next, int p1_port, int p1_next, int hops);
    logic [63:0] value;
    value        = '0;
    value[5:0]   = 6'(p0_port);
    value[11:6]  = 6'(p0_next);
    value[17:12] = 6'(p1_port);
    value[23:18] = 6'(p1_next);
    value[25:24] = 2'(hops);
    value[63]    = ^value[62:0];
    return value;
  endfunction

  // ==========================================================================
  // Link partner
  // ==========================================================================

  int partner_credits[8];

  initial begin
    for (int v = 0; v < 8; v++) begin
      partner_credits[v] = 0;
    end
  end

  always @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (lnk_rdy_o === 1'b1 && lnk_crd_o[v] === 1'b1) begin
        partner_credits[v]++;
      end
    end
  end

  // A flit is held from one falling edge to the next, so calls in a row
  // send back to back, and link_idle ends the burst. The payload of a head
  // carries DEST, INTER and PHASE in its low bits.
  int link_flits = 0;

  task automatic link_idle();
    @(negedge clk);
    lnk_valid_i = 1'b0;
    lnk_flit_i  = 'x;
    lnk_side_i  = '0;
  endtask

  task automatic send_flit(int vc, bit head, bit tail, int dest);
    logic [511:0] payload;
    int           waited;
    waited = 0;
    @(negedge clk);
    while ((lnk_rdy_o !== 1'b1 || partner_credits[vc] == 0) && waited < 200) begin
      lnk_valid_i = 1'b0;
      lnk_flit_i  = 'x;
      lnk_side_i  = '0;
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      problem($sformatf("no credit for VC %0d in 200 cycles", vc));
      return;
    end
    for (int word = 0; word < 16; word++) begin
      payload[32 * word +: 32] = 32'hC0DE_0000 + 32'(16 * vc + word);
    end
    if (head) begin
      payload[8:0]   = 9'(dest);
      payload[23:15] = 9'(dest);
      payload[24]    = 1'b1;
      payload[31:25] = '0;
    end
    partner_credits[vc]--;
    link_flits++;
    lnk_valid_i = 1'b1;
    lnk_flit_i  = payload;
    lnk_side_i  = {9'd0, 1'b0, tail, head, 1'b0, 3'(vc)};
  endtask

  task automatic send_packet(int vc, int length, int dest);
    for (int i = 0; i < length; i++) begin
      send_flit(vc, i == 0, i == length - 1, dest);
    end
    link_idle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [127:0] table_word;
  bit           finished = 0;

  initial begin
    repeat (RESET_HOLD) @(negedge clk);
    presetn  = 1'b1;
    rst_n    = 1'b1;
    released = 1;
    wait (start >= 0);

    // Bring-up: switch 5 of 16, destination 2 one hop away through port 10
    // or 12, destination 3 two hops away through port 20 or 22
    apb_access(0, ID, '0);
    if (read_error || read_data[31:8] !== 24'h495250) begin
      problem($sformatf("ID reads %h", read_data));
    end
    apb_access(1, SWITCH, 32'h0010_0005);
    table_word = {entry(20, 21, 22, 23, 2), entry(10, 11, 12, 13, 1)};
    apb_access(1, TBL_INDEX, 32'd1);
    for (int i = 0; i < 4; i++) begin
      apb_access(1, TBL_DATA0 + 12'(4 * i), table_word[32 * i +: 32]);
    end
    apb_access(1, TBL_CMD, 32'h1);
    for (int poll = 0; poll < 20; poll++) begin
      apb_access(0, TBL_CMD, '0);
      if (read_data[0] === 1'b0) begin
        break;
      end
    end
    if (read_data[0] !== 1'b0) begin
      problem("TBL_CMD.BUSY did not clear");
    end
    apb_access(1, CTRL, 32'h3);

    // Hop overflow sends a head to port 33
    apb_access(1, ERRPORT, 32'd33);

    // Traffic on a network-facing port, so the output VC is one hop above
    // the input VC. The first heads of VC 1 and VC 5 are refused once, and
    // a body presented before such a refusal is known is refused with it.
    refuse_head[1] = 1'b1;
    refuse_head[5] = 1'b1;
    send_packet(0, 1, 2);
    send_packet(1, 3, 3);
    send_packet(5, 4, 2);

    // Two packets interleaved flit by flit
    for (int i = 0; i < 3; i++) begin
      send_flit(2, i == 0, i == 2, 3);
      send_flit(6, i == 0, i == 2, 2);
    end
    link_idle();

    // Hop 3 overflows at this port, so the packet goes to the error port
    // poisoned
    send_packet(3, 3, 2);

    // A second packet on VC 1, to another destination
    send_packet(1, 2, 2);

    // Body and tail cut through long after their head has left
    send_flit(4, 1, 0, 3);
    link_idle();
    repeat (20) @(negedge clk);
    send_flit(4, 0, 0, 3);
    link_idle();
    repeat (20) @(negedge clk);
    send_flit(4, 0, 1, 3);
    link_idle();

    // Reads after traffic, one of them to an unmapped address
    repeat (40) @(negedge clk);
    apb_access(0, STATUS, '0);
    apb_access(0, FLITS_OUT, '0);
    if (read_error || read_data !== 32'(link_flits)) begin
      problem($sformatf("FLITS_OUT reads %h, expected %0d", read_data, link_flits));
    end
    apb_access(0, UNMAPPED, '0);
    if (read_error !== 1'b1) begin
      problem("read of an unmapped address returned no error");
    end
    finished = 1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (finished && sampled >= RUN_CYCLES);
    $display("xcheck: %0d cycles sampled in reset, %0d after", reset_sampled, sampled);
    $display("xcheck: %0d requests, %0d repeats, %0d refused, %0d flits sent",
             requests, repeats, refusals, sent_flits);
    for (int i = 0; i < SIGNALS; i++) begin
      if (reset_unknowns[i] + unknowns[i] != 0) begin
        $display("xcheck: %-16s unknown in %0d cycles in reset, %0d after", names[i],
                 reset_unknowns[i], unknowns[i]);
        problem($sformatf("%s unknown", names[i]));
      end
    end
    if (reset_sampled == 0) begin
      problem("no cycle sampled in reset");
    end
    if (sent_flits != link_flits) begin
      problem($sformatf("%0d of %0d flits reached the crossbar", sent_flits, link_flits));
    end
    if (body_requests == 0 || body_flits == 0) begin
      problem($sformatf("%0d body requests and %0d body flits compared with their heads",
                        body_requests, body_flits));
    end
    if (refusals == 0 || repeats == 0) begin
      problem("no refused head came back as a repeat");
    end
    if (problems != 0) begin
      $fatal(1);
    end
    $display("PASS  no control output unknown in or after reset, %0d body requests and %0d body flits carry their head's route",
             body_requests, body_flits);
    $finish;
  end

  // Time-out
  initial begin
    #(100_000);
    $display("FAIL  time-out before %0d sampled cycles", RUN_CYCLES);
    $fatal(1);
  end

endmodule
