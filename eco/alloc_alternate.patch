--- a/rtl/quelea_allocator.sv
+++ b/rtl/quelea_allocator.sv
@@ -6,7 +6,8 @@
 // take a bank that nobody took, if it aims at another bank than its own oldest.
 // Both stages take their order from lane_beats alone. Each stage finds its
 // winners for the ascending and the descending order, and the select descending
-// picks one set. In this revision a tie cell holds it low (ascending order).
+// picks one set. A toggle flop drives it, so the order alternates every cycle,
+// ascending first after reset.
 module quelea_allocator
   import quelea_pkg::*;
 #(
@@ -185,11 +186,13 @@
   assign pop_second = win_second;
 
   // priority order
-  // A tie cell rather than a constant, so that synthesis keeps both orders and
-  // the alternating priority ECO only replaces this one cell.
-  quelea_tie_low u_priority_tie (
-    .low(descending)
-  );
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      descending <= 1'b0;
+    end else begin
+      descending <= !descending;
+    end
+  end
 
   // update credits
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
