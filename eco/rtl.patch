--- a/rtl/trig_ctrl.sv
+++ b/rtl/trig_ctrl.sv
@@ -73,6 +73,14 @@
   logic        nothing_pending;
   logic        restart_cover;
   logic [7:0]  restart_ts;
+  logic [10:0] cut_room;
+  logic [7:0]  cut_low;
+  logic [7:0]  cut_high;
+  logic        cut_above_low;
+  logic        cut_below_high;
+  logic        cut_wraps;
+  logic        head_expired;
+  logic        latency_cut;
 
   // HEAD ENTRY
   assign head_number = fifo_head[32:17];
@@ -107,7 +115,7 @@
   assign skip = head_marked || served_in_flush;
   assign fifo_read = pop;
   assign header_write = pop;
-  assign header_data = {restart_cover, head_number, head_ts, head_refused, served_in_flush, head_marked, latency};
+  assign header_data = {restart_cover || latency_cut, head_number, head_ts, head_refused, served_in_flush, head_marked, latency};
 
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
@@ -190,6 +198,31 @@
     end
   end
 
+  // LATENCY CUT
+  // A trigger whose timestamp has already expired when it is served can only
+  // follow a latency rise, and its event carries cell overflow in every
+  // column. It has expired when its raw count lies in the circular window
+  // from count - bx_tick + 2 up to E + latency. Raw counts below the window
+  // belong to triggers that have not expired, and those above it are newer
+  // than the count. The lower bound equals E + lag - exp_step + 2, because the
+  // lag is count - E with the tick and the step in flight, and the count
+  // gives it with less logic. Only two comparisons and a majority follow the
+  // FIFO's read multiplexer. With the lag at least 254 above the latency the
+  // window is E + latency alone, and below the latency it is every count. The
+  // window holds every expired trigger served within 254 crossings of its
+  // capture.
+  assign cut_room = {1'b0, lag} - {10'd0, exp_step} - {3'd0, latency};
+  assign cut_high = exp_ts + latency;
+  assign cut_low = bx_count - {7'd0, bx_tick} + 8'd2;
+  assign cut_wraps = cut_low > cut_high;
+  assign cut_above_low = head_raw >= cut_low;
+  assign cut_below_high = head_raw <= cut_high;
+  assign head_expired = cut_room[10]
+                     || (head_raw == cut_high)
+                     || (($signed(cut_room) <= 11'sd253)
+                         && ((cut_above_low && cut_below_high) || (cut_above_low && cut_wraps) || (cut_below_high && cut_wraps)));
+  assign latency_cut = head_expired && !skip;
+
   // RESTART COVER
   // The count follows while flush is high, so it ends on the newest crossing
   // whose hits the restart can have dropped. Events popped until that
