--- a/rtl/agg_bank_accumulate.sv
+++ b/rtl/agg_bank_accumulate.sv
@@ -4,10 +4,11 @@
 // maximum, and the arrays take the result at the end of the cycle. When B1
 // flagged that the operation in front of it wrote the same entry, the
 // operands come from the history register instead, which closes the one-cycle
-// loop through the 64-bit adder. The sum saturates at 2^64 - 1, and a table
-// write that saturates sets the bank's overflow flag, which the next trailer
-// carries and clears. The same result, with the operation's key, forms the
-// spill beat of a partial or a flushed entry.
+// loop through the 64-bit adder. The sum saturates at 2^64 - 1 and the count
+// at 2^32 - 1, and a table write that saturates either one sets the bank's
+// overflow flag, which the next trailer carries and clears. The same result,
+// with the operation's key, forms the spill beat of a partial or a flushed
+// entry.
 module agg_bank_accumulate
   import quelea_pkg::*;
 (
@@ -73,12 +74,16 @@
   logic [SUM_WIDTH-1:0] operand_sum;
   logic [COUNT_WIDTH-1:0] operand_count;
   logic [MAX_WIDTH-1:0] operand_max;
-  // The wrapped total stays a net of its own, so that the saturation can be
-  // added behind the routed bank's adder as it stands.
+  // The wrapped totals stay nets of their own, so that the saturation can be
+  // added behind the routed bank's adders as they stand.
   (* keep *) logic [SUM_WIDTH-1:0] sum_total;
+  (* keep *) logic [COUNT_WIDTH-1:0] count_total;
   logic history_ones;
   logic stage_ones;
   logic sum_carry;
+  logic history_count_ones;
+  logic stage_count_ones;
+  logic count_carry;
   logic [SUM_WIDTH-1:0] sum_result;
   logic [COUNT_WIDTH-1:0] count_result;
   logic [MAX_WIDTH-1:0] max_result;
@@ -142,7 +147,15 @@
   assign stage_ones = &stage_operand_sum[SUM_WIDTH-1:UPD_SUM_WIDTH];
   assign sum_carry = (forward ? history_ones : stage_ones) && !sum_total[UPD_SUM_WIDTH];
   assign sum_result = sum_total | {SUM_WIDTH{sum_carry}};
-  assign count_result = operand_count + COUNT_WIDTH'(addend_count);
+
+  // count saturation
+  // The same rule, with an addend below 2^4.
+  assign count_total = operand_count + COUNT_WIDTH'(addend_count);
+  assign history_count_ones = &history_count[COUNT_WIDTH-1:UPD_COUNT_WIDTH];
+  assign stage_count_ones = &stage_operand_count[COUNT_WIDTH-1:UPD_COUNT_WIDTH];
+  assign count_carry = (forward ? history_count_ones : stage_count_ones) && !count_total[UPD_COUNT_WIDTH];
+  assign count_result = count_total | {COUNT_WIDTH{count_carry}};
+
   assign max_result = operand_max > addend_max ? operand_max : addend_max;
 
   // write-back
@@ -204,11 +217,12 @@
   // overflow flag
   // The trailer takes the flag as it stands, and the flag clears as the
   // trailer is pushed, so each trailer reports the saturations since the one
-  // before it.
+  // before it. The register keeps its name for the count too, so that it
+  // pairs with the routed bank's flag flop.
   always_ff @(posedge clk_core) begin
     if (!reset_n) begin
       sum_overflow <= 1'b0;
-    end else if (accumulate_acc_write && sum_carry) begin
+    end else if (accumulate_acc_write && (sum_carry || count_carry)) begin
       sum_overflow <= 1'b1;
     end else if (push && kind == KIND_TRAILER) begin
       sum_overflow <= 1'b0;
