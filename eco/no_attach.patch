diff --git a/rtl/tmu_arb.sv b/rtl/tmu_arb.sv
index a143341..222fb45 100644
--- a/rtl/tmu_arb.sv
+++ b/rtl/tmu_arb.sv
@@ -283,11 +283,15 @@ module tmu_arb (
   end
 
   // ARBITER STATE
+  // A write passes ARB alone, so data_key holds the write head's u.
+  logic no_attach_q;               // descriptor-write bit 44, block-wide
+
   always_ff @(posedge clk) begin
     if (!rst_q2) begin
       rr_q <= 2'd0;
       pairs_first_q <= 1'b1;
       applied_q <= 4'd0;
+      no_attach_q <= 1'b0;
     end else if (advance) begin
       if (issue) begin
         rr_q <= leader_index + 2'd1;
@@ -295,6 +299,7 @@ module tmu_arb (
       end
       if (write_go) begin
         applied_q <= applied_q + 4'd1;
+        no_attach_q <= data_key.u[44];
       end
     end
   end
@@ -309,7 +314,7 @@ module tmu_arb (
       for (int port = 0; port < 4; port++) begin
         rrb_attach[e] = rrb_attach[e] | (attach[port] & attach_entry[port][e]);
       end
-      rrb_new[e] = alloc & (rrb_ptr_q == 2'(e));
+      rrb_new[e] = alloc & ~no_attach_q & (rrb_ptr_q == 2'(e));
     end
   end
 
