--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -237,9 +237,9 @@
 
 Each bank holds 128 indexes of two ways, 256 entries, and the unit 2,048. An
 entry holds a tagged key, a 64-bit sum, a 32-bit count and a 32-bit maximum.
-An update of a key that is in the table adds its measure to the sum (modulo
-2\ :sup:`64`), adds one to the count (modulo 2\ :sup:`32`) and keeps the larger
-maximum (unsigned). An update of a key that is not in the table takes way 0
+An update of a key that is in the table adds its measure to the sum, which
+stays at 2\ :sup:`64` - 1 once it reaches it, adds one to the count (modulo
+2\ :sup:`32`) and keeps the larger maximum (unsigned). An update of a key that is not in the table takes way 0
 of its index if that way is free, else way 1, and starts with sum, count and
 maximum of that update. An update that finds both ways of its index taken by
 other keys is not stored: it leaves at once as a partial aggregate.
@@ -258,8 +258,17 @@
 
 The count wraps after 2\ :sup:`32` updates of one key, about 4.8 s of a single
 key at one row per cycle. A flush at least every 4 s (3.6 x 10\ :sup:`9`
-core cycles) keeps every count exact. The 64-bit sum cannot wrap before the
-count does.
+core cycles) keeps every count exact. The 64-bit sum cannot reach its limit
+before the count wraps.
+
+Overflow flag. Each bank keeps one overflow flag. It is set when an update
+written into the bank's table would take a sum past 2\ :sup:`64` - 1, and the
+sum then stays at that value. The bank's next trailer carries the flag, and
+the flag is cleared in the cycle in which that trailer is formed and enters
+the bank's spill queue, so each trailer reports the saturations since the
+bank's previous trailer or since the core reset, which clears the flag too. A
+saturation in the trailer's own cycle goes to the next trailer, but none can
+happen there, because a bank takes no update during its flush.
 
 Result beats
 ------------
@@ -284,7 +293,7 @@
      - ``[16:8]``: entries this bank sent in the flush (0 to 256); rest 0
    * - ``[119:56]``
      - sum
-     - ``[56]``: sum-overflow flag (always 0 in the base revision); rest 0
+     - ``[56]``: overflow flag, see "Table and aggregation"; rest 0
    * - ``[151:120]``
      - count
      - 0
@@ -308,8 +317,8 @@
 
 For one configuration period (from a reset or a flush to the next flush),
 the totals per tagged key over all partials and entries equal the totals of
-the rows taken in that period: the sums add up (modulo 2\ :sup:`64`), the
-counts add up and the maximum is the largest. Every partial of a row taken
+the rows taken in that period: the sums add up (up to 2\ :sup:`64` - 1 in an
+entry), the counts add up and the maximum is the largest. Every partial of a row taken
 before a configuration beat leaves before the first beat of the flush that
 the beat causes.
 
@@ -324,6 +333,12 @@
 With S active sets and L lanes, peak is min(1, L/S) rows per cycle when each
 active set sends its updates to a bank of its own.
 
+Updates of different keys that aim at one bank in the same cycle go by lane
+order, the lowest lane first in one cycle and the highest lane first in the
+next, starting with the lowest after a core reset. With keys skewed onto a
+few banks, the high lanes and the sets that they carry are then not held back
+behind the low ones.
+
 A row taken at core cycle t whose updates meet no conflict and no full FIFO
 is written into the accumulators by core cycle t + 10. A partial of such a
 row, with the output idle and ``res_tready`` high, is written into the output
