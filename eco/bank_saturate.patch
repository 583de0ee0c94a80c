--- a/rtl/agg_bank_accumulate.sv
+++ b/rtl/agg_bank_accumulate.sv
@@ -4,8 +4,10 @@
 // maximum, and the arrays take the result at the end of the cycle. When B1
 // flagged that the operation in front of it wrote the same entry, the
 // operands come from the history register instead, which closes the one-cycle
-// loop through the 64-bit adder. The same result, with the operation's key,
-// forms the spill beat of a partial or a flushed entry.
+// loop through the 64-bit adder. The sum saturates at 2^64 - 1, and a table
+// write that saturates sets the bank's overflow flag, which the next trailer
+// carries and clears. The same result, with the operation's key, forms the
+// spill beat of a partial or a flushed entry.
 module agg_bank_accumulate
   import quelea_pkg::*;
 (
@@ -71,6 +73,12 @@
   logic [SUM_WIDTH-1:0] operand_sum;
   logic [COUNT_WIDTH-1:0] operand_count;
   logic [MAX_WIDTH-1:0] operand_max;
+  // The wrapped total stays a net of its own, so that the saturation can be
+  // added behind the routed bank's adder as it stands.
+  (* keep *) logic [SUM_WIDTH-1:0] sum_total;
+  logic history_ones;
+  logic stage_ones;
+  logic sum_carry;
   logic [SUM_WIDTH-1:0] sum_result;
   logic [COUNT_WIDTH-1:0] count_result;
   logic [MAX_WIDTH-1:0] max_result;
@@ -123,7 +131,17 @@
   assign operand_count = forward ? history_count : stage_operand_count;
   assign operand_max = forward ? history_max : stage_operand_max;
 
-  assign sum_result = operand_sum + SUM_WIDTH'(addend_sum);
+  assign sum_total = operand_sum + SUM_WIDTH'(addend_sum);
+
+  // saturation
+  // The addend is below 2^35, so the add carries out exactly when the
+  // operand's bits 63 to 35 are all ones and bit 35 of the total is clear.
+  // The ones are found in both operand registers ahead of the select, which
+  // keeps the carry off the adder's longest path.
+  assign history_ones = &history_sum[SUM_WIDTH-1:UPD_SUM_WIDTH];
+  assign stage_ones = &stage_operand_sum[SUM_WIDTH-1:UPD_SUM_WIDTH];
+  assign sum_carry = (forward ? history_ones : stage_ones) && !sum_total[UPD_SUM_WIDTH];
+  assign sum_result = sum_total | {SUM_WIDTH{sum_carry}};
   assign count_result = operand_count + COUNT_WIDTH'(addend_count);
   assign max_result = operand_max > addend_max ? operand_max : addend_max;
 
@@ -183,12 +201,22 @@
     end
   end
 
-  // spill beat
-  // The sum wraps in this revision and the trailer's overflow flag stays 0.
-  // The flag rides on sum bit 0, which carries data in every other beat, so
-  // synthesis keeps its path through the queue and the chains.
-  assign sum_overflow = 1'b0;
+  // overflow flag
+  // The trailer takes the flag as it stands, and the flag clears as the
+  // trailer is pushed, so each trailer reports the saturations since the one
+  // before it.
+  always_ff @(posedge clk_core) begin
+    if (!reset_n) begin
+      sum_overflow <= 1'b0;
+    end else if (accumulate_acc_write && sum_carry) begin
+      sum_overflow <= 1'b1;
+    end else if (push && kind == KIND_TRAILER) begin
+      sum_overflow <= 1'b0;
+    end
+  end
 
+  // spill beat
+  // The flag rides on sum bit 0, which carries data in every other beat.
   always_comb begin
     beat.kind = kind;
     beat.set = key[TAG_WIDTH-1:KEY_WIDTH];
