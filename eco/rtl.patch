--- a/rtl/tdec_marker_lock.sv
+++ b/rtl/tdec_marker_lock.sv
@@ -55,7 +55,10 @@
   assign count_full     = &count;
 
   assign zero_a     = count == '0;
-  assign wrap_a     = count == spacing_last;
+  // A count beyond the last position, which a shorter spacing written in
+  // traffic leaves, is taken as the last position, so the next block is
+  // checked for a marker.
+  assign wrap_a     = count >= spacing_last;
   assign group_a    = count[SPACING_BITS-1:GROUP_BITS] == '0 && count[GROUP_BITS-1:0] < group_length;
   assign wrap_step  = count == spacing_before;
   assign group_step = (count[SPACING_BITS-1:GROUP_BITS] == '0 && count[GROUP_BITS-1:0] < group_last) || count_full;
