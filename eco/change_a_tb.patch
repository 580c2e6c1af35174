# ============================================================================
# change_a_tb.patch
# Reference model and bench cases of the A1 tie rule
# ============================================================================
diff --git a/tb/irp_ref.sv b/tb/irp_ref.sv
--- a/tb/irp_ref.sv
+++ b/tb/irp_ref.sv
@@ -120,9 +120,9 @@
     return {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]};
   endfunction
 
-  // The minimal winner is the first operand of the final compare node
-  function automatic bit nonmin_wins(int w_nonmin, int p_nonmin, int w_min, int p_min);
-    return (w_nonmin < w_min) || (w_nonmin == w_min && p_nonmin < p_min);
+  // The minimal winner keeps a tie at the final node, whatever the ports
+  function automatic bit nonmin_wins(int w_nonmin, int w_min);
+    return w_nonmin < w_min;
   endfunction
 
   // ==========================================================================
@@ -674,7 +674,7 @@
             winner = (w1 < w0 || (w1 == w0 && p1 < p0)) ? 1 : 0;
             w_min  = winner ? w1 : w0;
             p_min  = winner ? p1 : p0;
-            nonmin_offered = terminal && adaptive;
+            nonmin_offered = terminal && adaptive && hops_of(entry) == 2;
 
             // With every seed at zero each generator samples switch 0, so the
             // non-minimal candidate is known and the choice is fully decided.
@@ -685,7 +685,7 @@
               r_entry = table_current(0);
               if (0 < count && own != 0 && dest != 0 && entry_usable(r_entry)) begin
                 nonmin_better = nonmin_wins(estimate(est, int'(r_entry[5:0]), cls) * (hops_of(r_entry) + 2),
-                                            int'(r_entry[5:0]), w_min, p_min);
+                                            w_min);
               end
             end
 
@@ -742,7 +742,7 @@
                     if (seeds_zero() && r != 0) begin
                       fail($sformatf("intermediate %0d taken while every seed is zero", r));
                     end
-                    if (stable && !nonmin_wins(w_nonmin, int'(r_entry[5:0]), w_min, p_min)) begin
+                    if (stable && !nonmin_wins(w_nonmin, w_min)) begin
                       rejection = {$sformatf("head of VC %0d took intermediate %0d (port %0d, weight %0d)",
                                              item.ivc, r, int'(r_entry[5:0]), w_nonmin),
                                    $sformatf(" over minimal port %0d (weight %0d)", p_min, w_min)};
diff --git a/tb/irp_tb.sv b/tb/irp_tb.sv
--- a/tb/irp_tb.sv
+++ b/tb/irp_tb.sv
@@ -205,6 +205,16 @@
   int           dest_flip_timer = 0;
   logic [127:0] dest_flip_word  = '0;
 
+  // Copy 1 read fault, armed again in every cycle while the word is not 0.
+  // It takes generator 0's candidate out.
+  logic [127:0] inter_flip_word = '0;
+
+  always @(negedge clk) begin
+    if (inter_flip_word != '0) begin
+      irp_fault_pkg::rt_read_flip[1] = inter_flip_word;
+    end
+  end
+
   always @(negedge clk) begin
     int chosen;
 
@@ -373,6 +383,19 @@
     sb.step(p);
   end
 
+  // Head requests of one VC, for the waiting-head cases
+  bit      port_watch    = 0;
+  int      port_watch_vc = 0;
+  int      watched_port[$];
+  realtime watched_time[$];
+
+  always @(posedge clk) begin
+    if (port_watch && sa_req_valid_o && sa_req_head_o && int'(sa_req_ivc_o) == port_watch_vc) begin
+      watched_port.push_back(int'(sa_req_port_o));
+      watched_time.push_back($realtime);
+    end
+  end
+
   // ==========================================================================
   // APB master
   // ==========================================================================
@@ -2125,7 +2148,8 @@
         fail($sformatf("hop overflow expected on 4 heads, model counted %0d", sb.hop_err));
       end
 
-      // Ties between the minimal winner and the intermediate go by port
+      // Ties between the minimal winner and the intermediate go to the
+      // minimal winner, whatever the ports
       captured_flit.delete();
       captured_side.delete();
       captured_port.delete();
@@ -2191,6 +2215,178 @@
     endtask
 
     // ========================================================================
+    // Tie rule and direct neighbours of A1
+    // ========================================================================
+
+    // The same estimates in both classes for the intermediate's port 10 and
+    // the minimal ports 20 and 21
+    task set_weights(int intermediate, int path0, int path1);
+      for (int cls = 0; cls < 2; cls++) begin
+        set_estimate(10, cls, intermediate);
+        set_estimate(20, cls, path0);
+        set_estimate(21, cls, path1);
+      end
+    endtask
+
+    // One single-flit head on VC v to switch dest, which must leave on port
+    task choice_case(string name, int v, int dest, int port);
+      int taken;
+
+      sb.fixed_choice = 1;
+      captured_flit.delete();
+      captured_side.delete();
+      captured_port.delete();
+      capture = 1;
+      link.queue_packet(v, 1, dest, 7, 0, 0);
+      drain();
+      capture = 0;
+      taken = (captured_port.size() == 1) ? int'(captured_port[0]) : -1;
+      if (taken != port) begin
+        fail($sformatf("%s: head of VC %0d to switch %0d left on port %0d, expected %0d",
+                       name, v, dest, taken, port));
+      end
+    endtask
+
+    // A head to switch dest on VC 0 is refused for 80 cycles and presented
+    // again at each of its due cycles. The weights change from start_weights
+    // to end_weights halfway. Every presentation must name port first until
+    // the change and port later from six cycles after it, and the head must
+    // leave on port later.
+    task waiting_case(string name, int dest, int start_weights[3], int end_weights[3], int first, int later);
+      realtime changed;
+      int      wrong;
+      int      taken;
+
+      sb.fixed_choice = 0;
+      set_weights(start_weights[0], start_weights[1], start_weights[2]);
+      wait_cycles(8);
+      watched_port.delete();
+      watched_time.delete();
+      captured_flit.delete();
+      captured_side.delete();
+      captured_port.delete();
+      port_watch_vc    = 0;
+      port_watch       = 1;
+      capture          = 1;
+      u_alloc.block_vc = 8'h01;
+      link.queue_packet(0, 1, dest, 7, 0, 0);
+      wait_cycles(40);
+      set_weights(end_weights[0], end_weights[1], end_weights[2]);
+      changed = $realtime;
+      wait_cycles(40);
+      u_alloc.block_vc = 8'h00;
+      drain();
+      port_watch = 0;
+      capture    = 0;
+
+      wrong = 0;
+      foreach (watched_port[k]) begin
+        if (watched_time[k] < changed && watched_port[k] != first) begin
+          wrong++;
+        end else if (watched_time[k] > changed + 6 * clk_period && watched_port[k] != later) begin
+          wrong++;
+        end else if (watched_port[k] != first && watched_port[k] != later) begin
+          wrong++;
+        end
+      end
+      if (watched_port.size() < 8 || wrong != 0) begin
+        fail($sformatf("%s: %0d of %0d presentations named the wrong port (first %0d, last %0d, expected %0d then %0d)",
+                       name, wrong, watched_port.size(), watched_port.size() ? watched_port[0] : -1,
+                       watched_port.size() ? watched_port[$] : -1, first, later));
+      end
+      taken = (captured_port.size() == 1) ? int'(captured_port[0]) : -1;
+      if (taken != later) begin
+        fail($sformatf("%s: head left on port %0d, expected %0d", name, taken, later));
+      end
+    endtask
+
+    // Switch 0, the intermediate of every head with the seeds at zero, leaves
+    // by port 10 with HOPS 1, so its weight is three times its estimate.
+    // Switches 2 and 3 both leave by ports 20 and 21, switch 2 at two hops
+    // and switch 3, a direct neighbour, at one. Each tie has the
+    // intermediate on the lower port, which A0 would take.
+    task run_change_a();
+      int nonmin;
+
+      read_id();
+      set_ctrl(0, 1, 1);
+      set_switch(1, 8);
+      set_errport(58);
+      for (int g = 0; g < 3; g++) begin
+        set_seed(g, 16'h0);
+      end
+      table_write(0, make_entry(10, 30, 11, 31, 1, 0), make_entry(40, 1, 41, 2, 1, 0));
+      table_write(1, make_entry(20, 32, 21, 33, 2, 0), make_entry(20, 32, 21, 33, 1, 0));
+      set_ctrl(1, 1, 1);
+      drain();
+      est_mode  = 0;
+      est_drive = '0;
+      clear_counters();
+
+      // Ties at weight 12, with path 0 and then path 1 winning the minimal pair
+      set_weights(4, 6, 9);
+      choice_case("tie with path 0", 0, 2, 20);
+      choice_case("tie with path 0, class 1", 4, 2, 20);
+      set_weights(4, 9, 6);
+      choice_case("tie with path 1", 0, 2, 21);
+      choice_case("tie with path 1, class 1", 4, 2, 21);
+
+      // Generator 0 reads a failed entry, so generator 1's candidate meets
+      // the minimal winner. Each head counts the failed entry once.
+      if (sb.n_int >= 2) begin
+        inter_flip_word = 128'h80;
+        wait_cycles(4);
+        set_weights(4, 6, 9);
+        choice_case("tie of generator 1 with path 0", 1, 2, 20);
+        set_weights(4, 9, 6);
+        choice_case("tie of generator 1 with path 1", 5, 2, 21);
+        set_weights(3, 9, 6);
+        choice_case("generator 1 cheaper than path 1", 1, 2, 10);
+        inter_flip_word = '0;
+        wait_cycles(4);
+        expect_reg(PARITY, 32'd3);
+        clear_counters();
+      end
+
+      // A strictly cheaper intermediate still wins at two hops
+      nonmin = 0;
+      set_weights(3, 6, 9);
+      choice_case("cheaper intermediate", 0, 2, 10);
+      nonmin++;
+
+      // A direct neighbour is never sent through an intermediate, even one of
+      // weight 0
+      set_weights(0, 6, 9);
+      choice_case("direct neighbour", 0, 3, 20);
+      choice_case("direct neighbour, class 1", 4, 3, 20);
+      set_weights(0, 9, 6);
+      choice_case("direct neighbour, path 1", 0, 3, 21);
+
+      // Waiting heads evaluated again at each presentation
+      waiting_case("waiting head to a direct neighbour", 3, '{0, 6, 9}, '{0, 9, 6}, 20, 21);
+      waiting_case("waiting head meets a tie", 2, '{5, 6, 9}, '{4, 6, 9}, 20, 20);
+      waiting_case("waiting head leaves a tie", 2, '{4, 6, 9}, '{3, 6, 9}, 20, 10);
+      nonmin++;
+
+      // With ADAPTIVE at 0 no intermediate is offered at all
+      set_ctrl(1, 0, 1);
+      set_weights(4, 6, 9);
+      choice_case("tie, adaptive off", 0, 2, 20);
+      set_weights(3, 6, 9);
+      choice_case("cheaper intermediate, adaptive off", 4, 2, 20);
+      set_weights(0, 9, 6);
+      choice_case("direct neighbour, adaptive off", 0, 3, 21);
+      waiting_case("waiting head, adaptive off", 2, '{0, 6, 9}, '{0, 9, 6}, 20, 21);
+      set_ctrl(1, 1, 1);
+
+      sb.fixed_choice = 0;
+      expect_reg(NONMIN, 32'(nonmin));
+      check_counters();
+      $display("change_a: %0d heads checked, %0d choices decided", sb.stat_heads_checked,
+               sb.stat_choices_decided);
+    endtask
+
+    // ========================================================================
     // Allocator refusal run
     // ========================================================================
 
@@ -2529,7 +2725,8 @@
       drain();
       u_alloc.clear_refusals();
 
-      // Port 9 is the one cheap port, and switch 511 leads to it
+      // Port 9 is the one cheap port, and switch 511 leads to it. Switch 4
+      // lies two hops away, since a direct neighbour takes no intermediate.
       est_mode  = 0;
       est_drive = '1;
       for (int cls = 0; cls < 2; cls++) begin
@@ -2537,7 +2734,7 @@
       end
       table_write(255, sb.table_current(510), make_entry(9, 10, 9, 10, 1, 0));
       table_write(0, make_entry(0, 0, 0, 0, 0, 0), sb.table_current(1));
-      table_write(2, make_entry(20, 21, 22, 23, 1, 0), sb.table_current(5));
+      table_write(2, make_entry(20, 21, 22, 23, 2, 0), sb.table_current(5));
       for (int g = 1; g < sb.n_int; g++) begin
         set_seed(g, 16'h0);
       end
@@ -3608,6 +3805,10 @@
         runs.run_credit_edge();
       end
       "nonmin":     runs.run_nonmin();
+      "change_a": begin
+        runs.run_nonmin();
+        runs.run_change_a();
+      end
       "refuse": begin
         runs.run_refuse();
         runs.run_retry();
