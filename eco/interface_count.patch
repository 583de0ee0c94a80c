--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -238,8 +238,9 @@
 Each bank holds 128 indexes of two ways, 256 entries, and the unit 2,048. An
 entry holds a tagged key, a 64-bit sum, a 32-bit count and a 32-bit maximum.
 An update of a key that is in the table adds its measure to the sum, which
-stays at 2\ :sup:`64` - 1 once it reaches it, adds one to the count (modulo
-2\ :sup:`32`) and keeps the larger maximum (unsigned). An update of a key that is not in the table takes way 0
+stays at 2\ :sup:`64` - 1 once it reaches it, adds one to the count, which
+stays at 2\ :sup:`32` - 1 once it reaches it, and keeps the larger maximum
+(unsigned). An update of a key that is not in the table takes way 0
 of its index if that way is free, else way 1, and starts with sum, count and
 maximum of that update. An update that finds both ways of its index taken by
 other keys is not stored: it leaves at once as a partial aggregate.
@@ -256,14 +257,15 @@
 sum, count and maximum are order-independent. Which of two new keys on one
 index is placed in way 0 is likewise free.
 
-The count wraps after 2\ :sup:`32` updates of one key, about 4.8 s of a single
-key at one row per cycle. A flush at least every 4 s (3.6 x 10\ :sup:`9`
-core cycles) keeps every count exact. The 64-bit sum cannot reach its limit
-before the count wraps.
+The count reaches its limit with the 2\ :sup:`32`\ th row of one key, about
+4.8 s of a single key at one row per cycle. A flush at least every 4 s
+(3.6 x 10\ :sup:`9` core cycles) keeps every count exact. The 64-bit sum
+cannot pass its limit before the count does.
 
 Overflow flag. Each bank keeps one overflow flag. It is set when an update
-written into the bank's table would take a sum past 2\ :sup:`64` - 1, and the
-sum then stays at that value. The bank's next trailer carries the flag, and
+written into the bank's table would take a sum past 2\ :sup:`64` - 1 or a
+count past 2\ :sup:`32` - 1, and that sum or count then stays at its limit
+("ECO 3 revision: saturating count" gives the cases). The bank's next trailer carries the flag, and
 the flag is cleared in the cycle in which that trailer is formed and enters
 the bank's spill queue, so each trailer reports the saturations since the
 bank's previous trailer or since the core reset, which clears the flag too. A
@@ -318,7 +320,8 @@
 For one configuration period (from a reset or a flush to the next flush),
 the totals per tagged key over all partials and entries equal the totals of
 the rows taken in that period: the sums add up (up to 2\ :sup:`64` - 1 in an
-entry), the counts add up and the maximum is the largest. Every partial of a row taken
+entry), the counts add up (up to 2\ :sup:`32` - 1 in an entry) and the
+maximum is the largest. Every partial of a row taken
 before a configuration beat leaves before the first beat of the flush that
 the beat causes.
 
