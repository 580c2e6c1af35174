// ============================================================================
// irp_apb.sv
// APB slave and four-phase crossing into the core
// ============================================================================

module irp_apb (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_SETTLE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  apb_state_t  apb_state;
  logic        launch;
  logic        req_pclk;
  logic        ack_pclk;
  logic        core_running;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  core_state_t core_state;
  logic        req_clk;
  logic        ack_clk;
  logic        finish;
  logic        answered;
  logic [31:0] response_rdata;
  logic        response_err;

  // --------------------------------------------------------------------------
  // APB side (pclk)
  // --------------------------------------------------------------------------

  // Crossings into pclk
  irp_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_clk),
    .q   (ack_pclk)
  );

  irp_sync u_core_reset_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_running)
  );

  // A new request waits for the core half to drop its acknowledge. After an
  // APB reset this also holds off the first access until the core half is idle.
  assign launch = (apb_state == APB_IDLE) && psel && core_running && !ack_pclk;

  // Access state
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_state <= APB_IDLE;
      req_pclk  <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (psel && !core_running) begin
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            apb_state <= APB_DONE;
          end else if (launch) begin
            req_pclk  <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (ack_pclk) begin
            req_pclk  <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= response_err;
            prdata    <= response_rdata;
            apb_state <= APB_DONE;
          end
        end

        default: begin
          pready    <= 1'b0;
          pslverr   <= 1'b0;
          prdata    <= '0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Request hold
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_write <= pwrite;
      request_addr  <= paddr;
      request_wdata <= pwdata;
    end
  end

  // Assertions wait for a first reset, because registers that start at
  // random values may break them before any reset has acted. The flag has
  // no load in synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // pready rises no earlier than one cycle after psel, so in a selected cycle
  // it always lands in an access phase. With psel low it can only answer an
  // access that the master abandoned when presetn fell, before the
  // synchronized reset acts. penable is read only by this check.
  always @(posedge pclk) begin
    if (reset_seen && prst_n && pready && psel) begin
      assert (penable);
    end
  end

  // --------------------------------------------------------------------------
  // Core side (clk)
  // --------------------------------------------------------------------------

  irp_sync u_req_sync (
    .clk (clk),
    .d   (req_pclk),
    .q   (req_clk)
  );

  // The request fields are loaded at the pclk edge that raises req_pclk, and
  // are taken into clk flops at the first edge at which req_clk is high, so
  // the register decode never starts from a pclk flop. That edge comes two
  // clk periods after the first stage caught the request, and the
  // pclk-to-clk bound of one period keeps the fields settled by then.
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;

  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && req_clk && rst_n) begin
      core_write <= request_write;
      core_addr  <= request_addr;
      core_wdata <= request_wdata;
    end
  end

  assign reg_write = core_write;
  assign reg_addr  = core_addr;
  assign reg_wdata = core_wdata;

  // An access ends with the register response, or with an error when the core
  // is in reset, so the handshake never waits on a block that cannot answer.
  assign answered = (core_state == CORE_BUSY) && reg_ack;
  assign finish   = answered
                 || ((core_state == CORE_BUSY) && !rst_n)
                 || ((core_state == CORE_IDLE) && req_clk && !rst_n);

  // Handshake state
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      core_state <= CORE_SETTLE;
      reg_req    <= 1'b0;
      ack_clk    <= 1'b0;
    end else begin
      reg_req <= 1'b0;

      case (core_state)
        // Skip a request left over from before the APB reset
        CORE_SETTLE: begin
          if (!req_clk) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (req_clk && rst_n) begin
            reg_req    <= 1'b1;
            core_state <= CORE_BUSY;
          end else if (finish) begin
            ack_clk    <= 1'b1;
            core_state <= CORE_DONE;
          end
        end

        CORE_BUSY: begin
          if (finish) begin
            ack_clk    <= 1'b1;
            core_state <= CORE_DONE;
          end
        end

        default: begin
          if (!req_clk) begin
            ack_clk    <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Response hold
  always_ff @(posedge clk) begin
    if (finish) begin
      response_rdata <= answered ? reg_rdata : '0;
      response_err   <= answered ? reg_err : 1'b1;
    end
  end

endmodule
