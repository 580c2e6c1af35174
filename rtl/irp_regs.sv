// ============================================================================
// irp_regs.sv
// Core-domain register map, status and event counters
// ============================================================================

module irp_regs #(
  parameter int N_INT = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_both_n,
  input  logic              reg_req,
  input  logic              reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_err,
  output logic              cfg_enable,
  output logic              cfg_adaptive,
  output logic              cfg_terminal,
  output logic [8:0]        cfg_own,
  output logic [9:0]        cfg_count,
  output logic [5:0]        cfg_err_port,
  output logic [7:0][7:0]   cfg_credit,
  output logic [N_INT-1:0]  seed_load,
  output logic [15:0]       seed_value,
  output logic              tbl_start,
  output logic [7:0]        tbl_index,
  output logic [127:0]      tbl_data,
  input  logic              tbl_busy,
  input  logic              link_ready,
  input  logic              ev_flit_in,
  input  logic              ev_flit_out,
  input  logic              ev_head_out,
  input  logic              ev_nonmin,
  input  logic              ev_ecc_corr,
  input  logic              ev_ecc_uncorr,
  input  logic [N_INT+1:0]  ev_parity,
  input  logic              ev_drop,
  input  logic              ev_hop_err,
  input  logic [1:0]        ev_no_route,
  input  logic              ev_discard
);

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_CTRL      = 10'h000;
  localparam logic [9:0] ADDR_SWITCH    = 10'h001;
  localparam logic [9:0] ADDR_ERRPORT   = 10'h002;
  localparam logic [9:0] ADDR_CREDIT0   = 10'h004;
  localparam logic [9:0] ADDR_CREDIT1   = 10'h005;
  localparam logic [9:0] ADDR_SEED0     = 10'h008;
  localparam logic [9:0] ADDR_TBL_INDEX = 10'h00C;
  localparam logic [9:0] ADDR_TBL_DATA0 = 10'h00D;
  localparam logic [9:0] ADDR_TBL_CMD   = 10'h011;
  localparam logic [9:0] ADDR_STATUS    = 10'h014;
  localparam logic [9:0] ADDR_COUNTER0  = 10'h020;
  localparam logic [9:0] ADDR_ID        = 10'h03F;

  // Counter order follows the addresses from 0x080
  localparam int FLITS_IN   = 0;
  localparam int FLITS_OUT  = 1;
  localparam int HEADS      = 2;
  localparam int NONMIN     = 3;
  localparam int ECC_CORR   = 4;
  localparam int ECC_UNCORR = 5;
  localparam int PARITY     = 6;
  localparam int DROPS      = 7;
  localparam int HOP_ERR    = 8;
  localparam int NO_ROUTE   = 9;
  localparam int DISCARDS   = 10;
  localparam int COUNTERS   = 11;

  localparam logic [47:0] SEED_RESET = 48'hBEEF_5EED_ACE1;
  localparam logic [23:0] ID_CODE    = 24'h495250;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [9:0]                  word;
  logic                        write;
  logic                        read;
  logic                        busy;
  logic                        credit_write;
  logic [7:0][7:0]             credit_next;
  logic [10:0]                 credit_sum;
  logic                        credit_allowed;
  logic                        table_start;
  logic [2:0]                  parity_count;
  logic [1:0]                  no_route_count;
  logic [2:0]                  status_event;
  logic [2:0]                  status_sticky;
  logic [N_INT-1:0]            seed_write;
  logic [N_INT-1:0][15:0]      seed;
  logic [2:0][15:0]            seed_read;
  logic [7:0]                  staged_index;
  logic [3:0][31:0]            staged_data;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0]         counter_event;
  logic [COUNTERS-1:0]         counter_clear;
  logic [31:0]                 read_data;
  logic                        read_error;
  logic                        write_error;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign word  = reg_addr[11:2];
  assign write = reg_req && reg_write;
  assign read  = reg_req && !reg_write;

  // The table is busy from the start pulse, one cycle before tbl_busy rises
  assign busy = tbl_start || tbl_busy;

  // Credit partition check
  always_comb begin
    credit_next = cfg_credit;
    if (word == ADDR_CREDIT0) begin
      credit_next[3:0] = reg_wdata;
    end else begin
      credit_next[7:4] = reg_wdata;
    end

    credit_sum = '0;
    for (int vc = 0; vc < 8; vc++) begin
      credit_sum = credit_sum + 11'(credit_next[vc]);
    end
  end

  assign credit_write   = write && (word == ADDR_CREDIT0 || word == ADDR_CREDIT1);
  assign credit_allowed = !cfg_enable && (credit_sum <= 11'd128);

  // A request in a reset cycle gets the error reply and starts no write
  assign table_start = write && rst_n && (word == ADDR_TBL_CMD) && reg_wdata[0] && !busy;

  // Both nets are kept through synthesis. A metal fix builds a sticky parity
  // flag in the reserved STATUS[3] from spare cells driven by them.
  (* keep *) logic status_write;
  (* keep *) logic parity_error;

  assign status_write = write && (word == ADDR_STATUS);
  assign parity_error = |ev_parity;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable   <= 1'b0;
      cfg_adaptive <= 1'b1;
      cfg_terminal <= 1'b0;
      cfg_own      <= '0;
      cfg_count    <= 10'd512;
      cfg_err_port <= '0;
      cfg_credit   <= {8{8'h10}};
    end else begin
      if (write && word == ADDR_CTRL) begin
        cfg_enable   <= reg_wdata[0];
        cfg_adaptive <= reg_wdata[1];
        cfg_terminal <= reg_wdata[2];
      end

      if (write && word == ADDR_SWITCH) begin
        cfg_own   <= reg_wdata[8:0];
        cfg_count <= reg_wdata[25:16];
      end

      if (write && word == ADDR_ERRPORT) begin
        cfg_err_port <= reg_wdata[5:0];
      end

      if (credit_write && credit_allowed) begin
        cfg_credit <= credit_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Seeds
  // --------------------------------------------------------------------------

  always_comb begin
    seed_read = '0;
    for (int i = 0; i < N_INT; i++) begin
      seed_write[i] = write && (word == ADDR_SEED0 + 10'(i));
      seed_read[i]  = seed[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_load <= '0;
      for (int i = 0; i < N_INT; i++) begin
        seed[i] <= SEED_RESET[16*i +: 16];
      end
    end else begin
      seed_load <= seed_write;
      for (int i = 0; i < N_INT; i++) begin
        if (seed_write[i]) begin
          seed[i] <= reg_wdata[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|seed_write) begin
      seed_value <= reg_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Table staging and command
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_index <= '0;
      staged_data  <= '0;
    end else begin
      if (write && word == ADDR_TBL_INDEX) begin
        staged_index <= reg_wdata[7:0];
      end

      for (int i = 0; i < 4; i++) begin
        if (write && word == ADDR_TBL_DATA0 + 10'(i)) begin
          staged_data[i] <= reg_wdata;
        end
      end
    end
  end

  // The reply is given a cycle after the request, before every copy is
  // written, so a started write must outlast a core reset alone.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      tbl_start <= 1'b0;
    end else begin
      tbl_start <= table_start;
    end
  end

  // Copied at the start so that staging can be rewritten during a table write
  always_ff @(posedge clk) begin
    if (table_start) begin
      tbl_index <= staged_index;
      tbl_data  <= staged_data;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign status_event = {ev_hop_err, ev_ecc_uncorr, ev_drop};

  // A set in the same cycle as a clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~({3{status_write}} & reg_wdata[2:0])) | status_event;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_comb begin
    parity_count = '0;
    for (int i = 0; i <= N_INT + 1; i++) begin
      parity_count = parity_count + 3'(ev_parity[i]);
    end
  end

  assign no_route_count = 2'(ev_no_route[0]) + 2'(ev_no_route[1]);

  assign counter_event[FLITS_IN]   = ev_flit_in;
  assign counter_event[FLITS_OUT]  = ev_flit_out;
  assign counter_event[HEADS]      = ev_head_out;
  assign counter_event[NONMIN]     = ev_nonmin;
  assign counter_event[ECC_CORR]   = ev_ecc_corr;
  assign counter_event[ECC_UNCORR] = ev_ecc_uncorr;
  assign counter_event[PARITY]     = parity_error;
  assign counter_event[DROPS]      = ev_drop;
  assign counter_event[HOP_ERR]    = ev_hop_err;
  assign counter_event[NO_ROUTE]   = |ev_no_route;
  assign counter_event[DISCARDS]   = ev_discard;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = write && (word == ADDR_COUNTER0 + 10'(i));
    end
  end

  // A clear in the same cycle as an increment wins
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || counter_clear[i]) begin
        counter[i] <= '0;
      end else if (counter_event[i] && i == PARITY) begin
        counter[i] <= counter[i] + 32'(parity_count);
      end else if (counter_event[i] && i == NO_ROUTE) begin
        counter[i] <= counter[i] + 32'(no_route_count);
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and errors
  // --------------------------------------------------------------------------

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;

    case (word)
      ADDR_CTRL:          read_data[2:0]  = {cfg_terminal, cfg_adaptive, cfg_enable};
      ADDR_SWITCH:        read_data       = {6'd0, cfg_count, 7'd0, cfg_own};
      ADDR_ERRPORT:       read_data[5:0]  = cfg_err_port;
      ADDR_CREDIT0:       read_data       = cfg_credit[3:0];
      ADDR_CREDIT1:       read_data       = cfg_credit[7:4];
      ADDR_SEED0:         read_data[15:0] = seed_read[0];
      ADDR_SEED0 + 1:     read_data[15:0] = seed_read[1];
      ADDR_SEED0 + 2:     read_data[15:0] = seed_read[2];
      ADDR_TBL_INDEX:     read_data[7:0]  = staged_index;
      ADDR_TBL_DATA0:     read_data       = staged_data[0];
      ADDR_TBL_DATA0 + 1: read_data       = staged_data[1];
      ADDR_TBL_DATA0 + 2: read_data       = staged_data[2];
      ADDR_TBL_DATA0 + 3: read_data       = staged_data[3];
      ADDR_TBL_CMD:       read_data[0]    = busy;
      ADDR_STATUS:        read_data[9:0]  = {link_ready, busy, 4'd0, 1'b0, status_sticky};
      ADDR_ID:            read_data       = {ID_CODE, 4'd0, 4'(N_INT)};
      default: begin
        if (word >= ADDR_COUNTER0 && word < ADDR_COUNTER0 + 10'(COUNTERS)) begin
          read_data = counter[4'(word - ADDR_COUNTER0)];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  assign write_error = read_error
                    || (credit_write && !credit_allowed)
                    || (word == ADDR_TBL_CMD && reg_wdata[0] && busy);

  // Response one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= read ? read_data : '0;
      reg_err   <= reg_req && (reg_write ? write_error : read_error);
    end
  end

endmodule
