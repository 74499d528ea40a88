--- a/rtl/tdec_lane_fifo.sv
+++ b/rtl/tdec_lane_fifo.sv
@@ -17,6 +17,7 @@
 
   // Core side
   input  logic                         core_clk,
+  input  logic                         core_tracking,
   input  logic                         core_ready,
   input  logic                         pop,
   input  logic                         flush,
@@ -94,6 +95,8 @@
   logic [2:0]       drop_code;
   logic [3:0]       read_code_lane;
   logic [3:0]       read_pointer_lane;
+  logic [3:0]       used_lane;
+  logic             refill;
   logic             full;
   logic             write_take;
   logic             write_drop;
@@ -107,18 +110,30 @@
   );
 
   assign read_pointer_lane = gray_pointer(read_code_lane);
-  assign full              = pointer_distance(write_pointer, read_pointer_lane) >= 4'(DEPTH);
+  assign used_lane         = pointer_distance(write_pointer, read_pointer_lane);
+
+  // The read pointer frees one entry at each core edge at most, so a FIFO
+  // that overflowed at full rate would stay one entry short of an unbroken
+  // stream's margin. After an overflow the lane side therefore takes the FIFO
+  // as full until it sees two entries free.
+  assign full              = used_lane >= 4'(DEPTH) - 4'(refill);
   assign write_take        = lane_ready & write_valid & ~full;
   assign write_drop        = lane_ready & write_valid & full;
 
-  // Write pointer and drop count
+  // Write pointer, drop count and refill after an overflow
   always_ff @(posedge lane_clk) begin
     if (!lane_live) begin
       write_pointer <= 4'd0;
       write_code    <= pointer_gray(4'd0);
       drop_value    <= 3'd0;
       drop_code     <= 3'd0;
+      refill        <= 1'b0;
     end else begin
+      if (write_drop) begin
+        refill <= 1'b1;
+      end else if (used_lane <= 4'(DEPTH - 2)) begin
+        refill <= 1'b0;
+      end
       if (write_take) begin
         write_pointer <= pointer_next(write_pointer);
         write_code    <= pointer_gray(pointer_next(write_pointer));
@@ -147,6 +162,10 @@
   logic [2:0] drop_value_core;
   logic [2:0] drop_seen;
   logic [3:0] read_pointer_next;
+  logic [3:0] flush_pointer;
+  logic [3:0] flush_pointer_next;
+  logic [3:0] drain_bound;
+  logic       drain_step;
 
   tdec_sync #(.WIDTH(4)) u_write_sync (
     .clk      (core_clk),
@@ -163,31 +182,43 @@
   assign write_pointer_core = gray_pointer(write_code_core);
   assign drop_value_core    = drop_binary(drop_code_core);
 
-  // Out of service or flushed, the read pointer follows the write pointer, so
-  // the FIFO reads empty and a stale pointer in the synchronizer is absorbed.
+  // The read pointer crosses to the lane side as a Gray code, so it moves by
+  // at most one entry at each core edge. Out of service or flushed, every
+  // entry up to the synchronized write pointer is dropped at once: the flush
+  // pointer takes that bound, and the read pointer then drains the dropped
+  // entries one an edge, without passing them on. Otherwise the flush pointer
+  // equals the read pointer. Until the core side tracks the write pointer,
+  // both rest at zero, which they take while the lane side is in reset too.
+  assign drain_bound = (!core_ready || flush) ? write_pointer_core : flush_pointer;
+  assign drain_step  = read_pointer != drain_bound;
+
   always_comb begin
-    if (!core_ready || flush) begin
-      read_pointer_next = write_pointer_core;
-    end else if (pop) begin
-      read_pointer_next = pointer_next(read_pointer);
+    if (!core_tracking) begin
+      read_pointer_next  = 4'd0;
+      flush_pointer_next = 4'd0;
+    end else if (drain_step) begin
+      read_pointer_next  = pointer_next(read_pointer);
+      flush_pointer_next = drain_bound;
     end else begin
-      read_pointer_next = read_pointer;
+      read_pointer_next  = pop ? pointer_next(read_pointer) : read_pointer;
+      flush_pointer_next = read_pointer_next;
     end
   end
 
   always_ff @(posedge core_clk) begin
-    read_pointer <= read_pointer_next;
-    read_code    <= pointer_gray(read_pointer_next);
-    drop_seen    <= drop_value_core;
+    read_pointer  <= read_pointer_next;
+    read_code     <= pointer_gray(read_pointer_next);
+    flush_pointer <= flush_pointer_next;
+    drop_seen     <= drop_value_core;
   end
 
   // Head and fill
   // The head entry is read across the clock boundary. It was written at least
   // two core edges before its pointer became visible here, so the path from
   // storage needs only a one-period datapath bound.
-  assign head_valid     = core_ready & (write_pointer_core != read_pointer);
+  assign head_valid     = core_ready & (read_pointer == flush_pointer) & (write_pointer_core != read_pointer);
   assign head_word      = storage[pointer_index(read_pointer)];
-  assign level          = LEVEL_BITS'(pointer_distance(write_pointer_core, read_pointer));
+  assign level          = LEVEL_BITS'(pointer_distance(write_pointer_core, flush_pointer));
   assign overflow_count = core_ready ? drop_value_core - drop_seen : 3'd0;
 
 endmodule
--- a/rtl/tdec_lane_front.sv
+++ b/rtl/tdec_lane_front.sv
@@ -72,6 +72,7 @@
     logic                      lane_reset_core_n;
     logic                      core_live;
     logic [2:0]                core_settle;
+    logic                      core_tracking;
 
     // Capture
     always_ff @(posedge lane_fclk[k]) begin
@@ -119,6 +120,11 @@
 
     assign core_live = core_rst_n & lane_reset_core_n;
 
+    // Four cycles after the core side leaves reset, the synchronized write
+    // pointer no longer carries a value from before the reset, and the read
+    // pointer may follow it.
+    assign core_tracking = core_live & core_settle[2];
+
     always_ff @(posedge core_clk) begin
       if (!core_live) begin
         core_settle   <= 3'd0;
@@ -139,6 +145,7 @@
       .write_valid    (capture_word[LW_VALID]),
       .write_word     (capture_word),
       .core_clk       (core_clk),
+      .core_tracking  (core_tracking),
       .core_ready     (core_ready[k]),
       .pop            (pop[k]),
       .flush          (flush),
