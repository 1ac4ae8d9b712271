--- a/rtl/trig_ctrl.sv
+++ b/rtl/trig_ctrl.sv
@@ -73,6 +73,10 @@
   logic        nothing_pending;
   logic        restart_cover;
   logic [7:0]  restart_ts;
+  logic [7:0]  head_ahead;
+  logic [10:0] ahead_limit;
+  logic        head_expired;
+  logic        latency_cut;
 
   // HEAD ENTRY
   assign head_number = fifo_head[32:17];
@@ -107,7 +111,7 @@
   assign skip = head_marked || served_in_flush;
   assign fifo_read = pop;
   assign header_write = pop;
-  assign header_data = {restart_cover, head_number, head_ts, head_refused, served_in_flush, head_marked, latency};
+  assign header_data = {restart_cover || latency_cut, head_number, head_ts, head_refused, served_in_flush, head_marked, latency};
 
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
@@ -190,6 +194,19 @@
     end
   end
 
+  // LATENCY CUT
+  // A trigger whose timestamp has already expired when it is served can only
+  // follow a latency rise, and its event carries cell overflow in every
+  // column. head_ahead is T - E - 1 modulo 256, taken from the raw count like
+  // the head comparison above. The lag gives the sign: a trigger that has not
+  // expired lies at most lag - latency crossings ahead of the expiry, counting
+  // a step still in flight, so a larger distance means that it lies behind.
+  // This holds for every trigger served within 254 crossings of its capture.
+  assign head_ahead = head_raw - expiry_raw_candidate;
+  assign ahead_limit = {1'b0, lag} - {10'd0, exp_step} - {3'd0, latency};
+  assign head_expired = (head_ahead == 8'hff) || ($signed({3'd0, head_ahead}) > $signed(ahead_limit));
+  assign latency_cut = head_expired && !skip;
+
   // RESTART COVER
   // The count follows while flush is high, so it ends on the newest crossing
   // whose hits the restart can have dropped. Events popped until that
