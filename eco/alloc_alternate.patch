--- a/rtl/quelea_allocator.sv
+++ b/rtl/quelea_allocator.sv
@@ -4,7 +4,9 @@
 // order wins if the bank has a credit, and oldest entries with the winner's tagged
 // key merge into its update. The second entry of a lane whose oldest lost may then
 // take a bank that nobody took, if it aims at another bank than its own oldest.
-// Both stages take their order from lane_beats alone.
+// Both stages take their order from lane_beats alone. Each stage finds its
+// winners for the ascending and the descending order, and a toggle flop picks
+// one of them every cycle, the ascending order first after reset.
 module quelea_allocator
   import quelea_pkg::*;
 #(
@@ -36,10 +38,16 @@
   endfunction
 
   // lane priority order, used by both stages
-  function automatic logic lane_beats(input int other, input int lane);
-    return other < lane;
+  function automatic logic lane_beats(input int other, input int lane, input logic descending);
+    return (other < lane) != descending;
   endfunction
 
+  logic descending;
+  logic [1:0][LANES-1:0] blocked_oldest_by_order;
+  logic [1:0][LANES-1:0] blocked_second_by_order;
+  logic [1:0][LANES-1:0] win_oldest_by_order;
+  logic [1:0][LANES-1:0] win_second_by_order;
+
   logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_count;
   logic [BANKS-1:0][LANES-1:0] bank_winners;
   logic [BANKS-1:0] credit_ok;
@@ -51,13 +59,13 @@
   logic [PAIRS-1:0] contest_oldest;
   logic [PAIRS-1:0] contest_second;
   logic [PAIRS-1:0] same_key;
-  logic [LANES-1:0] blocked_oldest;
-  logic [LANES-1:0] blocked_second;
-  logic [LANES-1:0] win_oldest;
+  // The winners of both stages stay nets of their own, where the ECO on the
+  // routed top joins the base revision's logic.
+  (* keep *) logic [LANES-1:0] win_oldest;
   logic [LANES-1:0] merge;
   logic [LANES-1:0] send_oldest;
   logic [LANES-1:0] request_second;
-  logic [LANES-1:0] win_second;
+  (* keep *) logic [LANES-1:0] win_second;
   logic [PAIRS-1:0] at_least;
   logic [LANES-1:0] group_max_next;
 
@@ -78,17 +86,20 @@
     for (int bank = 0; bank < BANKS; bank++) begin
       credit_ok[bank] = credit_count[bank] != '0 || credit_return[bank];
     end
-    for (int lane = 0; lane < LANES; lane++) begin
-      blocked_oldest[lane] = 1'b0;
-      for (int other = 0; other < LANES; other++) begin
-        if (other < lane) begin
-          blocked_oldest[lane] |= lane_beats(other, lane) && contest_oldest[pair_slot(other, lane)];
-        end else if (other > lane) begin
-          blocked_oldest[lane] |= lane_beats(other, lane) && contest_oldest[pair_slot(lane, other)];
+    for (int order = 0; order < 2; order++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        blocked_oldest_by_order[order][lane] = 1'b0;
+        for (int other = 0; other < LANES; other++) begin
+          if (other < lane) begin
+            blocked_oldest_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_oldest[pair_slot(other, lane)];
+          end else if (other > lane) begin
+            blocked_oldest_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_oldest[pair_slot(lane, other)];
+          end
         end
+        win_oldest_by_order[order][lane] = has_oldest[lane] && !blocked_oldest_by_order[order][lane] && credit_ok[oldest[lane].bank];
       end
-      win_oldest[lane] = has_oldest[lane] && !blocked_oldest[lane] && credit_ok[oldest[lane].bank];
     end
+    win_oldest = win_oldest_by_order[descending];
   end
 
   // merges into a winner with the same tagged key
@@ -143,17 +154,20 @@
                                                  second[first].bank == second[last].bank;
       end
     end
-    for (int lane = 0; lane < LANES; lane++) begin
-      blocked_second[lane] = 1'b0;
-      for (int other = 0; other < LANES; other++) begin
-        if (other < lane) begin
-          blocked_second[lane] |= lane_beats(other, lane) && contest_second[pair_slot(other, lane)];
-        end else if (other > lane) begin
-          blocked_second[lane] |= lane_beats(other, lane) && contest_second[pair_slot(lane, other)];
+    for (int order = 0; order < 2; order++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        blocked_second_by_order[order][lane] = 1'b0;
+        for (int other = 0; other < LANES; other++) begin
+          if (other < lane) begin
+            blocked_second_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_second[pair_slot(other, lane)];
+          end else if (other > lane) begin
+            blocked_second_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_second[pair_slot(lane, other)];
+          end
         end
+        win_second_by_order[order][lane] = request_second[lane] && !blocked_second_by_order[order][lane];
       end
-      win_second[lane] = request_second[lane] && !blocked_second[lane];
     end
+    win_second = win_second_by_order[descending];
   end
 
   // bank masks
@@ -170,6 +184,15 @@
   assign pop_oldest = send_oldest;
   assign pop_second = win_second;
 
+  // priority order
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      descending <= 1'b0;
+    end else begin
+      descending <= !descending;
+    end
+  end
+
   // update credits
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
     always_ff @(posedge clk_core) begin
