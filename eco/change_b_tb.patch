# ============================================================================
# change_b_tb.patch
# Reference model and bench cases of STATUS.PARITY
# ============================================================================
diff --git a/tb/irp_ref.sv b/tb/irp_ref.sv
--- a/tb/irp_ref.sv
+++ b/tb/irp_ref.sv
@@ -167,6 +167,11 @@
     bit     status_ecc;
     bit     status_hop;
 
+    // STATUS.PARITY: set for certain, or possibly, by the failed reads that
+    // PARITY counts since the bit was last cleared
+    bit     status_parity;
+    bit     status_parity_may;
+
     // Per input VC
     flit_t  queue[8][$];
     int     occupancy[8];
@@ -309,9 +314,11 @@
       seed[1] = 16'h5EED;
       seed[2] = 16'hBEEF;
       clear_counters();
-      status_drop = 0;
-      status_ecc  = 0;
-      status_hop  = 0;
+      status_drop       = 0;
+      status_ecc        = 0;
+      status_hop        = 0;
+      status_parity     = 0;
+      status_parity_may = 0;
       for (int v = 0; v < 8; v++) begin
         queue[v].delete();
         occupancy[v]   = 0;
@@ -864,12 +871,18 @@
           filler_tails++;
           stat_filler_seen++;
         end else begin
-          flit_t f;
-          bit    poison;
-          bit    took_nonmin;
+          flit_t  f;
+          bit     poison;
+          bit     took_nonmin;
+          longint parity_low;
+          longint parity_high;
           f = leaving.flit;
           if (f.side[4]) begin
+            parity_low  = parity_min;
+            parity_high = parity_max;
             route_poison[leaving.ivc] = check_head(f, leaving, p.xb_flit, p.xb_side, took_nonmin);
+            status_parity     |= parity_min > parity_low;
+            status_parity_may |= parity_max > parity_high;
             heads++;
             if (took_nonmin) begin
               nonmin++;
diff --git a/tb/irp_tb.sv b/tb/irp_tb.sv
--- a/tb/irp_tb.sv
+++ b/tb/irp_tb.sv
@@ -6,7 +6,7 @@
 // Runs, in the form of bench.plusargs
 //   "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
 //                "+test=reset_core", "+test=reset_apb", "+test=table", "+test=ecc",
-//                "+test=parity", "+test=credit", "+test=nonmin", "+test=refuse",
+//                "+test=change_b", "+test=credit", "+test=change_a", "+test=refuse",
 //                "+test=latency", "+test=order", "+test=parity_burst", "+test=credit_edge",
 //                "+test=table_reset", "+test=resets", "+test=retry"]
 
@@ -714,14 +714,31 @@
         sb.fail($sformatf("STATUS reads %h, expected DROP %0d ECC_UNCORR %0d HOP %0d READY %0d",
                           value[11], sb.status_drop, sb.status_ecc, sb.status_hop, lnk_rdy_o));
       end
-      if (sb.parity_max == 0 && value[11][3]) begin
-        sb.fail("STATUS bit 3 set with no table parity error");
-      end
+      compare_flag(value[11][3]);
       if (value[12] != value[11]) begin
         sb.fail($sformatf("STATUS changed at rest: %h then %h", value[11], value[12]));
       end
     endfunction
 
+    // The bench cannot see every failed table read (sampled intermediates,
+    // the own entry at ejection), so after one that may have failed
+    // STATUS.PARITY can read either value.
+    function void compare_flag(logic flag);
+      if ((sb.status_parity && !flag) || (!sb.status_parity_may && flag)) begin
+        sb.fail($sformatf("STATUS.PARITY reads %0d, expected %0d", flag, sb.status_parity));
+      end
+    endfunction
+
+    // The other STATUS bits on mask, then the flag against the model
+    task expect_status(logic [31:0] value, logic [31:0] mask);
+      logic [31:0] data;
+      read_reg(STATUS, data);
+      if ((data & mask & ~32'h8) != (value & mask & ~32'h8)) begin
+        fail($sformatf("STATUS reads %h, expected %h (mask %h, PARITY apart)", data, value, mask));
+      end
+      compare_flag(data[3]);
+    endtask
+
     // Counters are read at rest, so each must equal the model exactly
     task check_counters();
       logic [31:0] value[13];
@@ -738,11 +755,13 @@
       for (logic [11:0] addr = FLITS_IN; addr <= DISCARDS; addr += 4) begin
         write_reg(addr, 32'hffff_ffff);
       end
-      write_reg(STATUS, 32'h7);
+      write_reg(STATUS, 32'hf);
       sb.clear_counters();
-      sb.status_drop = 0;
-      sb.status_ecc  = 0;
-      sb.status_hop  = 0;
+      sb.status_drop       = 0;
+      sb.status_ecc        = 0;
+      sb.status_hop        = 0;
+      sb.status_parity     = 0;
+      sb.status_parity_may = 0;
     endtask
 
     // ========================================================================
@@ -924,7 +943,7 @@
       expect_reg(DROPS, 32'h0);
       expect_reg(NO_ROUTE, 32'h0);
       expect_reg(DISCARDS, 32'h0);
-      expect_reg(STATUS, 32'h0, 32'h0000_010f);
+      expect_status(32'h0, 32'h0000_0107);
     endtask
 
     // The allocator holds every VC from the reset onwards, so the poisoned
@@ -1885,6 +1904,218 @@
     endtask
 
     // ========================================================================
+    // Table parity flag of A1
+    // ========================================================================
+
+    task expect_flag(string name, bit value);
+      logic [31:0] data;
+      read_reg(STATUS, data);
+      if (data[3] != value) begin
+        fail($sformatf("%s: STATUS.PARITY reads %0d, expected %0d", name, data[3], value));
+      end
+    endtask
+
+    task clear_flag();
+      write_reg(STATUS, 32'h8);
+      sb.status_parity     = 0;
+      sb.status_parity_may = 0;
+    endtask
+
+    // A head to switch 14 whose destination read fails once in copy 0 and
+    // is retried from copy 1. VC v must have nothing queued.
+    task retried_head(int v);
+      logic [127:0] flip;
+      flip    = '0;
+      flip[7] = 1'b1;
+      link.queue_packet(v, 1, 14, 3, 0, 0);
+      link.tx[v][0].dest_flip = 1;
+      link.tx[v][0].dest_mask = flip;
+    endtask
+
+    // A write of data to addr, with a retried head sent offset cycles after
+    // the write's setup phase begins. Gives the head's arrival on the link,
+    // counted in cycles from the setup phase.
+    task timed_write(logic [11:0] addr, logic [31:0] data, int offset, output int arrival);
+      logic [31:0] unused;
+      bit          error;
+      bit          aborted;
+      int          waits;
+      longint      setup;
+
+      fork
+        apb_access(1, addr, data, unused, error, aborted, waits);
+        begin
+          while (apb_phase != 1) begin
+            @(posedge clk);
+          end
+          setup = apb_setup_cycle;
+          repeat (offset) begin
+            @(posedge clk);
+          end
+          retried_head(1);
+          while (link.tx[1].size() != 0) begin
+            @(negedge clk);
+          end
+          arrival = int'(sb.cyc - setup);
+        end
+      join
+      if (error) begin
+        fail($sformatf("write of %h to %h returned an error", data, addr));
+      end
+      drain();
+    endtask
+
+    // The failed read and a write of 1 to STATUS.PARITY meet in one core
+    // cycle. The bench cannot see that cycle, so each offset of the head
+    // against the write is run twice, once clearing PARITY and once clearing
+    // the flag. The counter loses an increment that meets its clear, so it
+    // keeps the error only when the error comes after the clear. The flag
+    // keeps it from the cycle of the clear onwards, one offset earlier.
+    task same_cycle_case();
+      localparam int OFFSETS = 16;
+      int    arrival[2][OFFSETS];
+      bit    kept[2][OFFSETS];
+      int    meetings;
+      string counter_row;
+      string flag_row;
+
+      for (int offset = 0; offset < OFFSETS; offset++) begin
+        logic [31:0] data;
+        timed_write(PARITY, 32'h0, offset, arrival[0][offset]);
+        read_reg(PARITY, data);
+        kept[0][offset] = (data != 0);
+        timed_write(STATUS, 32'h8, offset, arrival[1][offset]);
+        read_reg(STATUS, data);
+        kept[1][offset] = data[3];
+      end
+
+      meetings    = 0;
+      counter_row = "";
+      flag_row    = "";
+      for (int offset = 0; offset < OFFSETS; offset++) begin
+        counter_row = {counter_row, kept[0][offset] ? "1" : "0"};
+        flag_row    = {flag_row, kept[1][offset] ? "1" : "0"};
+        if (arrival[0][offset] != arrival[0][0] + offset || arrival[1][offset] != arrival[0][offset]) begin
+          fail($sformatf("same cycle: head of offset %0d arrived %0d and %0d cycles after the setup phase",
+                         offset, arrival[0][offset], arrival[1][offset]));
+        end
+        if (offset > 0 && (kept[0][offset] < kept[0][offset-1] || kept[1][offset] < kept[1][offset-1])) begin
+          fail($sformatf("same cycle: an earlier error was kept and a later one lost at offset %0d", offset));
+        end
+        if (kept[0][offset] && !kept[1][offset]) begin
+          fail($sformatf("same cycle: PARITY kept the error of offset %0d and STATUS.PARITY lost it", offset));
+        end
+        if (!kept[0][offset] && kept[1][offset]) begin
+          meetings++;
+        end
+      end
+      $display("change_b: errors kept by offset from %0d cycles, PARITY %s, STATUS.PARITY %s",
+               arrival[0][0], counter_row, flag_row);
+      if (kept[0][0] || !kept[0][OFFSETS-1]) begin
+        fail("same cycle: the offsets do not span the clear of PARITY");
+      end
+      if (meetings != 1) begin
+        fail($sformatf("same cycle: %0d offsets where only STATUS.PARITY kept the error, expected 1", meetings));
+      end
+    endtask
+
+    // presetn alone, with the read of STATUS as the first access after it
+    task apb_reset_alone();
+      @(negedge pclk);
+      #1.0;
+      presetn_drive = 1'b0;
+      repeat (2) begin
+        @(negedge pclk);
+      end
+      apb_release = 1;
+    endtask
+
+    // Switch 14 takes ports 24 and 25 at two hops, switch 15 ports 26 and 27
+    // at one, and switch 16 fails parity in every copy. The seeds are zero,
+    // so every head reads switch 0 for its intermediates.
+    task run_change_b();
+      logic [63:0] intermediate;
+
+      intermediate = make_entry(20, 1, 21, 2, 2, 0);
+      est_mode = 0;
+      for (int g = 0; g < 3; g++) begin
+        set_seed(g, 16'h0);
+      end
+      table_write(0, intermediate, make_entry(22, 3, 23, 4, 1, 0));
+      table_write(7, make_entry(24, 1, 25, 2, 2, 0), make_entry(26, 3, 27, 4, 1, 0));
+      table_write(8, make_entry(28, 1, 29, 2, 2, 1), make_entry(30, 3, 31, 4, 1, 0));
+      clear_counters();
+      expect_flag("after a clear of every STATUS bit", 0);
+
+      // Set by a retried read, kept by writes of 0, cleared by a write of 1
+      retried_head(1);
+      drain();
+      expect_reg(PARITY, 32'd1);
+      expect_flag("after a retried read", 1);
+      write_reg(STATUS, 32'h0);
+      expect_flag("after a write of 0", 1);
+      write_reg(STATUS, 32'hffff_fff7);
+      expect_flag("after a write of 1 to every other bit", 1);
+      clear_flag();
+      expect_flag("after a write of 1", 0);
+      check_counters();
+
+      // A double failure, then later errors and clean heads
+      link.queue_packet(2, 1, 16, 3, 0, 0);
+      drain();
+      expect_reg(PARITY, 32'd3);
+      expect_flag("after a double failure", 1);
+      retried_head(3);
+      drain();
+      expect_flag("after a later retried read", 1);
+      link.queue_packet(4, 3, 15, 3, 0, 0);
+      link.queue_packet(5, 1, 14, 3, 0, 0);
+      drain();
+      expect_flag("after later clean heads", 1);
+      check_counters();
+      clear_flag();
+      retried_head(0);
+      drain();
+      expect_flag("after a retried read that follows a clear", 1);
+      check_counters();
+
+      // A failed intermediate entry taken at a first evaluation
+      clear_flag();
+      table_write(0, make_entry(20, 1, 21, 2, 2, 1), make_entry(22, 3, 23, 4, 1, 0));
+      link.queue_packet(6, 1, 14, 3, 0, 0);
+      drain();
+      expect_flag("after a failed intermediate entry", 1);
+      table_write(0, intermediate, make_entry(22, 3, 23, 4, 1, 0));
+      check_counters();
+
+      // presetn alone keeps the flag, rst_n alone clears it
+      apb_reset_alone();
+      expect_flag("after presetn alone", 1);
+      core_reset_on();
+      wait_cycles(12);
+      core_reset_off();
+      wait_cycles(40);
+      expect_flag("after rst_n alone", 0);
+      set_ctrl(0, 1, 1);
+      set_switch(6, 32);
+      set_errport(61);
+      for (int g = 0; g < 3; g++) begin
+        set_seed(g, 16'h0);
+      end
+      set_ctrl(1, 1, 1);
+      drain();
+      retried_head(1);
+      drain();
+      apb_reset_alone();
+      expect_flag("after a retried read and presetn alone", 1);
+      check_counters();
+
+      same_cycle_case();
+      clear_counters();
+      check_counters();
+    endtask
+
+    // ========================================================================
     // Credit run
     // ========================================================================
 
@@ -1920,7 +2151,7 @@
       end
       write_reg(STATUS, 32'h1);
       sb.status_drop = 0;
-      expect_reg(STATUS, 32'h200, 32'h20f);
+      expect_status(32'h200, 32'h207);
 
       // CREDIT write rules
       write_expect_error(CREDIT0, 32'h0808_0808);
@@ -3800,6 +4031,11 @@
       end
       "ecc":        runs.run_ecc();
       "parity":     runs.run_parity();
+      "change_b": begin
+        runs.expect_flag("after power-on", 1'b0);
+        runs.run_parity();
+        runs.run_change_b();
+      end
       "credit": begin
         runs.run_credit();
         runs.run_credit_edge();
