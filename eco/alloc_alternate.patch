--- a/rtl/quelea_allocator.sv
+++ b/rtl/quelea_allocator.sv
@@ -6,7 +6,8 @@
 // take a bank that nobody took, if it aims at another bank than its own oldest.
 // Both stages take their order from lane_beats alone. Each stage finds its
 // winners for the ascending and the descending order, and the register descending
-// picks one set. In this revision it always loads 0 (ascending order).
+// picks one set. It toggles every cycle, so the order alternates, ascending first
+// after reset.
 module quelea_allocator
   import quelea_pkg::*;
 #(
@@ -185,14 +186,11 @@
   assign pop_second = win_second;
 
   // priority order
-  // A register that loads 0 rather than a constant, so that synthesis keeps
-  // and times both orders, and the alternating priority ECO changes only the
-  // logic at its input.
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       descending <= 1'b0;
     end else begin
-      descending <= 1'b0;
+      descending <= !descending;
     end
   end
 
