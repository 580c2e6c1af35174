# ============================================================================
# change_b.patch
# A1 sticky table parity flag in STATUS[3]
# ============================================================================

diff --git a/rtl/irp_regs.sv b/rtl/irp_regs.sv
index 0e854db..5f7d57e 100644
--- a/rtl/irp_regs.sv
+++ b/rtl/irp_regs.sv
@@ -96,6 +96,7 @@ module irp_regs #(
   logic [1:0]                  no_route_count;
   logic [2:0]                  status_event;
   logic [2:0]                  status_sticky;
+  logic                        status_parity;
   logic [N_INT-1:0]            seed_write;
   logic [N_INT-1:0][15:0]      seed;
   logic [2:0][15:0]            seed_read;
@@ -140,8 +141,8 @@ module irp_regs #(
   // A request in a reset cycle gets the error reply and starts no write
   assign table_start = write && rst_n && (word == ADDR_TBL_CMD) && reg_wdata[0] && !busy;
 
-  // Both nets are kept through synthesis. A metal fix builds a sticky parity
-  // flag in the reserved STATUS[3] from spare cells driven by them.
+  // Both nets are kept through synthesis, because the metal fix of A1 builds
+  // STATUS.PARITY from spare cells driven by them.
   (* keep *) logic status_write;
   (* keep *) logic parity_error;
 
@@ -266,8 +267,10 @@ module irp_regs #(
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_sticky <= '0;
+      status_parity <= 1'b0;
     end else begin
       status_sticky <= (status_sticky & ~({3{status_write}} & reg_wdata[2:0])) | status_event;
+      status_parity <= (status_parity && !(status_write && reg_wdata[3])) || parity_error;
     end
   end
 
@@ -340,7 +343,7 @@ module irp_regs #(
       ADDR_TBL_DATA0 + 2: read_data       = staged_data[2];
       ADDR_TBL_DATA0 + 3: read_data       = staged_data[3];
       ADDR_TBL_CMD:       read_data[0]    = busy;
-      ADDR_STATUS:        read_data[9:0]  = {link_ready, busy, 4'd0, 1'b0, status_sticky};
+      ADDR_STATUS:        read_data[9:0]  = {link_ready, busy, 4'd0, status_parity, status_sticky};
       ADDR_ID:            read_data       = {ID_CODE, 4'd0, 4'(N_INT)};
       default: begin
         if (word >= ADDR_COUNTER0 && word < ADDR_COUNTER0 + 10'(COUNTERS)) begin
