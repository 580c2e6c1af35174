# ============================================================================
# change_a.patch
# A1 tie rule and direct neighbours in the compare stage
# ============================================================================

diff --git a/rtl/irp_sel.sv b/rtl/irp_sel.sv
index f307e6e..c12c448 100644
--- a/rtl/irp_sel.sv
+++ b/rtl/irp_sel.sv
@@ -761,16 +761,21 @@ module irp_sel
   logic       take_nonmin;
   logic [PAIR_W-1:0] final_pair;
   logic [2:0] nonmin_index;
+  logic       nonmin_offered;
 
   assign nonmin_index = chain_index[N_INT-1];
   assign final_pair   = PAIR_W'(minimal_index * CANDIDATES) + PAIR_W'(nonmin_index);
 
+  // A table route has HOPS 1 or 2, so HOPS[1] low marks a direct neighbour,
+  // which gets no non-minimal candidate. A tie goes to the minimal winner.
+  assign nonmin_offered = chain_valid[N_INT-1] && b_hops_q[1];
+
   irp_sel_tie u_tie_final (
     .first_valid  (minimal_valid),
-    .second_valid (chain_valid[N_INT-1]),
+    .second_valid (nonmin_offered),
     .weight_less  (pair_less[final_pair]),
     .weight_equal (pair_equal[final_pair]),
-    .port_lower   (pair_lower[final_pair]),
+    .port_lower   (1'b0),
     .take_second  (take_nonmin)
   );
 
