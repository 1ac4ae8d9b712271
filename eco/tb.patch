--- a/tb/dcb_tb.sv
+++ b/tb/dcb_tb.sv
@@ -342,6 +342,14 @@
     ring_load_now();
   endtask
 
+  // a load request sampled at the first ring edge at or after a crossing edge
+  task automatic ring_load_at(int index);
+    ring_idle_edge();
+    while ($realtime + RING_NS - 5.0 < edge_at(index))
+      ring_idle_edge();
+    ring_load_now(10, 1'b1);
+  endtask
+
   // EVENT MONITOR
   bit  in_event = 1'b0;
   bit  held_valid = 1'b0;
@@ -733,7 +741,8 @@
       chk.fail($sformatf("backpressure: refused count peaked at %0d, not %0d", chk.refused_peak, REFUSED_MAX));
   endtask
 
-  // Masks, a mask loaded after the hit, column enable and the latency clamp.
+  // Masks, a mask loaded after the hit, column enable, the latency clamp,
+  // and latency changes with triggers running.
   task automatic test_masks();
     bit [511:0] mask = '0;
     int h;
@@ -794,6 +803,101 @@
     trigger_at(h + LATENCY_MAX + 1);
     wait_edge(h + LATENCY_MAX + 20);
     drain(1000.0);
+
+    // latency changes with triggers running
+    cut_fall(LATENCY_MAX, LATENCY_RESET);
+    cut_rise(LATENCY_RESET, 110);
+  endtask
+
+  // LATENCY CUT
+  function automatic string cut_figures(real t0, real t1);
+    chk.cut_tally(t0, t1);
+    return $sformatf("%0d of %0d events flagged where the cut is sure, %0d of %0d where possible, %0d of %0d where ruled out; %0d hits delivered, %0d required",
+                     chk.tally_flagged[YES], chk.tally_total[YES], chk.tally_flagged[MAYBE], chk.tally_total[MAYBE],
+                     chk.tally_flagged[NO], chk.tally_total[NO], chk.tally_hits, chk.tally_required);
+  endfunction
+
+  // A fall with triggers from just before the load to well after it. Each
+  // trigger has hits in the crossings that both latencies name, those of
+  // the new one in columns 0 and 1 only, so that columns 2 and 3 carry no
+  // hit that is still open while the events pass.
+  task automatic cut_fall(int old_latency, int new_latency);
+    int count = 22;
+    int x;
+    int first;
+    int old_events = 0;
+    int new_events = 0;
+    real t0;
+    ring_shift_all(make_chain('0, new_latency, 4'b1111));
+    x = bx_edges + old_latency + 20;
+    first = x - 6;
+    for (int j = 0; j < count; j++) begin
+      int trigger_edge = first + 3 * j;
+      for (int column = 0; column < COLUMNS; column++) begin
+        hit(pixel_of(column, j, 0), trigger_edge - old_latency - 1, 1);
+        if (column < 2)
+          hit(pixel_of(column, j, 1), trigger_edge - new_latency - 1, 1);
+      end
+      trigger_at(trigger_edge);
+    end
+    t0 = edge_at(first) - 1.0;
+    ring_load_at(x);
+    wait_edge(first + 3 * count + 10);
+    drain(1000.0);
+
+    $display("LATENCY CUT fall %0d to %0d: %s", old_latency, new_latency, cut_figures(t0, $realtime));
+    foreach (chk.events[i])
+      if (chk.events[i].t_capture >= t0) begin
+        old_events += chk.events[i].latency == old_latency;
+        new_events += chk.events[i].latency == new_latency;
+      end
+    $display("LATENCY CUT fall %0d to %0d: %0d events served at the old latency, %0d at the new",
+             old_latency, new_latency, old_events, new_events);
+    if (chk.tally_total[NO] != count || old_events == 0 || new_events == 0)
+      chk.fail($sformatf("bench: fall case gave %0d events, %0d and %0d at each latency",
+                         chk.tally_total[NO], old_events, new_events));
+  endtask
+
+  // A rise with triggers from the end of the load's handshake on, every
+  // three crossings, each with one hit per column in the crossing that the
+  // new latency names. The first ones have expired at the old latency.
+  task automatic cut_rise(int old_latency, int new_latency);
+    int count = 38;
+    int x;
+    int first;
+    real t0;
+    config_rec load;
+    longint load_count;
+    string flagged_span;
+    ring_shift_all(make_chain('0, new_latency, 4'b1111));
+    x = bx_edges + new_latency + 10;
+    first = x + 40;
+    for (int j = 0; j < count; j++) begin
+      int trigger_edge = first + 3 * j;
+      for (int column = 0; column < COLUMNS; column++)
+        hit(pixel_of(column, j, (j + column) % 2), trigger_edge - new_latency - 1, 1);
+      trigger_at(trigger_edge);
+    end
+    t0 = edge_at(first) - 1.0;
+    ring_load_at(x);
+    load = chk.configs[chk.configs.size() - 1];
+    wait_edge(first + 3 * count + 10);
+    drain(1000.0);
+
+    $display("LATENCY CUT rise %0d to %0d: %s", old_latency, new_latency, cut_figures(t0, $realtime));
+    load_count = chk.count_at(chk.epoch_at(load.t_min), load.t_min);
+    if (chk.tally_flagged[NO] + chk.tally_flagged[MAYBE] + chk.tally_flagged[YES] == 0)
+      flagged_span = "none flagged";
+    else
+      flagged_span = $sformatf("flagged from + %0d to + %0d", chk.tally_first_raw - load_count,
+                               chk.tally_last_raw - load_count);
+    $display("LATENCY CUT rise %0d to %0d: captures after the load's count %s, sure to + %0d, possible to + %0d",
+             old_latency, new_latency, flagged_span, new_latency - old_latency - 4,
+             chk.count_at(chk.epoch_at(load.t_min), load.t_max) - load_count + new_latency - old_latency - 2);
+    if (chk.tally_total[YES] == 0 || chk.tally_total[NO] == 0
+        || chk.tally_total[YES] + chk.tally_total[MAYBE] + chk.tally_total[NO] != count)
+      chk.fail($sformatf("bench: rise case gave %0d events where the cut is sure, %0d possible and %0d ruled out, of %0d",
+                         chk.tally_total[YES], chk.tally_total[MAYBE], chk.tally_total[NO], count));
   endtask
 
   // Count wrap, expiry, adjacent triggers on full slots, and trigger numbers
@@ -1006,7 +1110,8 @@
     end
   endtask
 
-  // rst_core_n alone in mid-traffic, and a ring load during it.
+  // rst_core_n alone in mid-traffic, a ring load during it, and the reset
+  // after a latency rise.
   task automatic test_reset_core();
     int h;
     watchdog_ns = 250000.0;
@@ -1041,6 +1146,71 @@
     traffic(bx_edges + 5, 4, 8, 2, 45);
     wait_edge(bx_edges + 70);
     drain(1000.0);
+
+    cut_rise_core_reset(45, LATENCY_MAX);
+  endtask
+
+  // A rise, a few triggers past the cut, then the core reset, which brings
+  // back the reset latency and restarts expiry. After it only the restart's
+  // own record flags events, well inside the window that the rise had
+  // opened. The triggers after the reset have hits in columns 0 and 1 only,
+  // so that no hit is still open in columns 2 and 3 while they pass.
+  task automatic cut_rise_core_reset(int old_latency, int new_latency);
+    int x;
+    int base;
+    int count = 32;
+    int former = 0;
+    int former_flagged = 0;
+    int former_clear = 0;
+    real t0;
+    real t1;
+    config_rec load;
+    longint cut_end;
+    ring_shift_all(make_chain('0, new_latency, 4'b1111));
+    x = bx_edges + new_latency - 30;
+    for (int j = 0; j < 3; j++) begin
+      for (int column = 0; column < COLUMNS; column++)
+        hit(pixel_of(column, 40 + j, column % 2), x + 41 + 3 * j - new_latency - 1, 1);
+      trigger_at(x + 41 + 3 * j);
+    end
+    base = x + 76;
+    for (int j = 0; j < count; j++) begin
+      int trigger_edge = base + 3 * j;
+      if (trigger_edge - LATENCY_RESET - 1 >= base + 6)
+        for (int column = 0; column < 2; column++)
+          hit(pixel_of(column, j, (j + column) % 2), trigger_edge - LATENCY_RESET - 1, 1);
+      trigger_at(trigger_edge);
+    end
+    t0 = edge_at(x + 41) - 1.0;
+    ring_load_at(x);
+    load = chk.configs[chk.configs.size() - 1];
+    wait_edge(x + 54);
+    reset_pulse(0, 500.0);
+    t1 = $realtime;
+    wait_edge(base + 3 * count + 10);
+    drain(1000.0);
+
+    $display("LATENCY CUT rise %0d to %0d before the core reset: %s", old_latency, new_latency, cut_figures(t0, t1));
+    if (chk.tally_total[YES] != 3)
+      chk.fail($sformatf("bench: %0d events sure to be cut before the core reset, 3 planned", chk.tally_total[YES]));
+    $display("LATENCY CUT rise %0d to %0d after the core reset: %s", old_latency, new_latency,
+             cut_figures(t1, $realtime));
+
+    // events after the reset inside the window that the rise had opened
+    cut_end = chk.count_at(chk.epoch_at(load.t_min), load.t_min) - 1 + new_latency - old_latency - 3;
+    foreach (chk.events[i])
+      if (chk.events[i].t_capture > t1 && chk.events[i].raw_abs <= cut_end) begin
+        bit must_all;
+        bit may_all;
+        chk.restart_window(chk.events[i], must_all, may_all);
+        former++;
+        former_flagged += chk.events[i].cov == 4'hf;
+        former_clear += !may_all;
+      end
+    $display("LATENCY CUT rise %0d to %0d after the core reset: %0d events inside the rise's window, %0d flagged, %0d past the restart's record",
+             old_latency, new_latency, former, former_flagged, former_clear);
+    if (former_clear == 0)
+      chk.fail("bench: no event after the core reset lies past the restart's record and inside the rise's window");
   endtask
 
   // a trigger, a hit and a ready change in the first cycle after release
@@ -1055,7 +1225,8 @@
     trigger_at(bx_edges + 2 + LATENCY_RESET + 1);
   endtask
 
-  // rst_bx_n alone in mid-traffic, twice in quick succession.
+  // rst_bx_n alone in mid-traffic, twice in quick succession, and a
+  // latency rise copied during the flush.
   task automatic test_reset_bx();
     int h;
     watchdog_ns = 200000.0;
@@ -1096,6 +1267,53 @@
     traffic(bx_edges + 5, 10, 3, 4);
     wait_edge(bx_edges + 40);
     drain(1000.0);
+
+    cut_rise_in_flush(LATENCY_RESET, 60);
+  endtask
+
+  // A rise whose copy falls in a flush, with triggers from the release on.
+  // Expiry restarts from the new latency, so the restart's record alone
+  // flags events, and the crossings after the restart keep their hits.
+  // The triggers span less than the guard from the first one's timestamp,
+  // so that no overrun can be suspected behind the flagged events.
+  task automatic cut_rise_in_flush(int old_latency, int new_latency);
+    int release_edge;
+    int count = 56;
+    int record_must = 0;
+    int record_may = 0;
+    real t0;
+    ring_shift_all(make_chain('0, new_latency, 4'b1111));
+    reset_fall(1);
+    #(300.0);
+    ring_load_now();
+    reset_rise(1);
+    t0 = $realtime;
+    release_edge = bx_edges;
+    for (int j = 0; j < count; j++) begin
+      int trigger_edge = release_edge + 10 + 3 * j;
+      if (trigger_edge - new_latency - 1 >= release_edge + 12)
+        for (int column = 0; column < COLUMNS; column++)
+          hit(pixel_of(column, j, (j + column) % 2), trigger_edge - new_latency - 1, 1);
+      trigger_at(trigger_edge);
+    end
+    wait_edge(release_edge + 10 + 3 * count + 10);
+    drain(1000.0);
+
+    $display("LATENCY CUT rise %0d to %0d in a flush: %s", old_latency, new_latency, cut_figures(t0, $realtime));
+    foreach (chk.events[i])
+      if (chk.events[i].t_capture >= t0) begin
+        bit must_all;
+        bit may_all;
+        chk.restart_window(chk.events[i], must_all, may_all);
+        record_must += must_all;
+        record_may += may_all && !must_all;
+      end
+    $display("LATENCY CUT rise %0d to %0d in a flush: the restart's record must flag %0d events and may flag %0d",
+             old_latency, new_latency, record_must, record_may);
+    if (chk.tally_total[YES] + chk.tally_total[MAYBE] != 0 || record_must == 0
+        || chk.tally_total[NO] - record_must - record_may < 10)
+      chk.fail($sformatf("bench: flush case gave %0d events where the cut is possible, %0d and %0d the record must and may flag",
+                         chk.tally_total[YES] + chk.tally_total[MAYBE], record_must, record_may));
   endtask
 
   // A trigger in the first cycle after the release, then sparse triggers,
--- a/tb/dcb_tb_pkg.sv
+++ b/tb/dcb_tb_pkg.sv
@@ -69,6 +69,7 @@
     bit [511:0] mask;
     int  latency;
     bit [3:0] enable;
+    bit  reset_values;   // set by the core reset, not by a load
 
     function bit blocks(int pixel);
       return mask[pixel] || !enable[pixel / 128];
@@ -117,6 +118,10 @@
     int  potential[COLUMNS];
     int  word_columns[$];   // column of each hit word, in delivery order
     bit  queued;            // every word queued before the merge reached it
+    bit [3:0] cov;
+    int  cut;               // NO, MAYBE or YES: the latency cut may or must flag it
+    bit  cut_flagged;       // every cell overflow bit and no hit, with the cut possible
+    int  required_hits;
   endclass
 
   // CHECKER
@@ -166,6 +171,14 @@
     int  last_row_side[COLUMNS];
     bit  pending_odd;
 
+    // latency cut figures of a case, from cut_tally
+    int  tally_total[3];
+    int  tally_flagged[3];
+    int  tally_hits;
+    int  tally_required;
+    longint tally_first_raw;
+    longint tally_last_raw;
+
     function new(real core_period_ns, real bx_phase);
       core_ns = core_period_ns;
       bx_phase_ns = bx_phase;
@@ -240,6 +253,7 @@
         reset_config.mask = '0;
         reset_config.latency = LATENCY_RESET;
         reset_config.enable = 4'b1111;
+        reset_config.reset_values = 1;
         configs.push_back(reset_config);
       end
     endfunction
@@ -477,14 +491,19 @@
 
     // EXPIRY AND OVERRUN BOUNDS
     // Lowest expiry timestamp possible at time t, given the triggers that
-    // may still be in service then.
+    // may still be in service then. None that ended before a core reset is.
     function longint expiry_low(int epoch, real t_from, real t);
       int lat_low;
       int lat_high;
       longint low;
+      real cleared = -NEVER;
+      foreach (core_resets[i])
+        if (core_resets[i].fall <= t && core_resets[i].fall > cleared)
+          cleared = core_resets[i].fall;
       latency_span(t - 300.0 * CROSSING_NS, t, lat_low, lat_high);
       low = count_at(epoch, t) - lat_high - 2 - EXPIRY_SLACK;
-      for (int i = events_before(0, t, 1) - 1; i >= 0 && events[i].t_trailer > t_from; i--) begin
+      for (int i = events_before(0, t, 1) - 1;
+           i >= 0 && events[i].t_trailer > t_from && events[i].t_trailer > cleared; i--) begin
         if (events[i].epoch != epoch)
           continue;
         if (events[i].ts_abs - 1 < low)
@@ -1021,15 +1040,17 @@
       if (e.refused > refused_peak)
         refused_peak = e.refused;
       evaluate_until(e.t_capture);
+      e.cov = cov;
+      e.cut = cut_expect(e);
       check_hits(e, qov, cov);
       if (e.queued)
         check_merge_order(e);
       if (e.word_columns.size() > 0)
         merge_last = e.word_columns[e.word_columns.size() - 1];
       if (verbose) begin
-        $display("EVENT number %0d ts %0d latency %0d refused %0d tr %0d ov %0d count %0d qov %h cov %h edge %0d",
+        $display("EVENT number %0d ts %0d latency %0d refused %0d tr %0d ov %0d count %0d qov %h cov %h edge %0d cut %0d",
                  e.number, e.ts8, e.latency, e.refused, e.timing_reset, e.overrun, count, qov, cov,
-                 trigs[e.trig].edge_index);
+                 trigs[e.trig].edge_index, e.cut);
         foreach (e.pixel_hits[h])
           $display("HIT %0d %0d", e.pixel_hits[h], e.tot_hits[h]);
       end
@@ -1109,6 +1130,10 @@
       real t_lo = edge_time(e.ts_abs + epoch_offset[e.epoch]) - 2 * CROSSING_NS;
       real t_hi = edge_time(e.ts_abs + epoch_offset[e.epoch]) + 3 * CROSSING_NS;
       int missing[COLUMNS];
+      // A trigger past the latency cut has lost its crossing. Unflagged, it
+      // has not, unless it waited longer than the cut's test can tell.
+      bit cut_lost = e.cut == YES
+                     || (e.cut == MAYBE && (cov == 4'hf || e.t_header - e.t_capture > 250.0 * CROSSING_NS));
 
       // candidate pulses
       for (int i = next_eval - 1; i >= 0 && pulses[i].rise >= t_lo - CROSSING_NS; i--) begin
@@ -1146,13 +1171,17 @@
 
       foreach (missing[d])
         missing[d] = 0;
+      e.required_hits = 0;
+      foreach (candidates[k])
+        if (required[k] && !cut_lost)
+          e.required_hits++;
       foreach (candidates[k]) begin
         pulse_rec p = pulses[candidates[k]];
         int column = p.pixel / 128;
         if (taken[k])
           continue;
         missing[column]++;
-        if (required[k] && !qov[column])
+        if (required[k] && !qov[column] && !cut_lost)
           fail($sformatf("event %0d ts %0d: missing hit column %0d row %0d side %0d (rise %0.1f ns)",
                          e.number, e.ts8, column, (p.pixel % 128) / 2, p.pixel % 2, p.rise));
       end
@@ -1182,6 +1211,8 @@
 
     // After a core reset, a flush or an overrun, every event carries all
     // cell overflow bits until expiry passes the count at the restart.
+    // Expiry restarts from the latency in force at the restart's end, so
+    // after a core reset or a flush only the latencies from then on count.
     function void restart_window(event_rec e, output bit must_all, output bit may_all);
       int lat_low;
       int lat_high;
@@ -1191,17 +1222,23 @@
       foreach (core_resets[i]) begin
         real t_min = core_resets[i].rise;
         real t_max = t_min + (SYNC_CYCLES + 4) * core_ns;
+        int restart_low;
+        int restart_high;
         if (t_min >= NEVER || t_min > e.t_trailer || epoch_at(t_min) != e.epoch)
           continue;
+        latency_span(t_min, e.t_header, restart_low, restart_high);
         restart_bounds(e, t_min, t_max, e.epoch, count_at(e.epoch, t_min) - 1,
-                       count_at(e.epoch, t_max) + 1, lat_high, must_all, may_all);
+                       count_at(e.epoch, t_max) + 1, restart_high, must_all, may_all);
       end
       foreach (bx_resets[i]) begin
         real t_max = flush_end_max(i);
+        int restart_low;
+        int restart_high;
         if (bx_resets[i].rise > e.t_trailer || i + 1 != e.epoch)
           continue;
+        latency_span(bx_resets[i].rise, e.t_header, restart_low, restart_high);
         restart_bounds(e, bx_resets[i].rise, t_max, e.epoch, 0,
-                       t_max < NEVER ? count_at(e.epoch, t_max) + 1 : 1 << 30, lat_high, must_all, may_all);
+                       t_max < NEVER ? count_at(e.epoch, t_max) + 1 : 1 << 30, restart_high, must_all, may_all);
       end
       foreach (overrun_at[k]) begin
         int i = overrun_at[k] + 1;
@@ -1233,12 +1270,114 @@
         may_all = 1;
     endfunction
 
+    // LATENCY CUT
+    // After a rise from Lo to Ln, copied at the core's count K, a trigger
+    // captured in crossing C has expired if C <= K + Ln - Lo - 3, and may
+    // have if C = K + Ln - Lo - 2. K is known to within the load's window,
+    // so the sure part uses its earliest count and the possible part its
+    // latest. The sure part also needs a steady expiry at the change: one
+    // latency before it and no trigger in flight.
+    function int cut_expect(event_rec e);
+      int result = NO;
+      if (e.timing_reset || e.overrun)
+        return NO;
+      foreach (configs[i]) begin
+        config_rec load = configs[i];
+        int fresh;
+        int old_low;
+        int old_high;
+        longint k_low;
+        longint k_high;
+        bit exact;
+        bit restarted = 0;
+        if (load.reset_values || load.t_min >= e.t_header)
+          continue;
+        fresh = clamp_latency(load.latency);
+        if (e.latency != fresh || epoch_at(load.t_min) != e.epoch)
+          continue;
+        latency_span(load.t_min - (LATENCY_MAX + 10) * CROSSING_NS, load.t_min - 1.0, old_low, old_high);
+        if (fresh <= old_low)
+          continue;
+        k_low = count_at(e.epoch, load.t_min) - 1;
+        k_high = count_at(e.epoch, load.t_max);
+        if (e.raw_abs > k_high + fresh - old_low - 2)
+          continue;
+
+        // a restart after the copy sets expiry from the new latency
+        foreach (core_resets[j])
+          if (core_resets[j].fall >= load.t_min && core_resets[j].fall <= e.t_capture)
+            restarted = 1;
+        foreach (bx_resets[j])
+          if (bx_resets[j].fall >= load.t_min - BX_SYNC_NS && bx_resets[j].fall <= e.t_capture)
+            restarted = 1;
+        if (restarted || flush_must(load.t_min, load.t_max))
+          continue;
+
+        exact = load.certain && old_low == old_high && e.t_capture > load.t_max
+                && e.t_header - e.t_capture < 250.0 * CROSSING_NS
+                && !flush_may(load.t_min, load.t_max)
+                && !window_hits(core_resets, load.t_min, load.t_max, 0.0, 4.0 * RING_NS)
+                && !overrun_may(e.epoch, load.t_min - 20.0 * CROSSING_NS, e.t_capture);
+        foreach (configs[j])
+          if (j != i && !configs[j].reset_values && configs[j].t_min <= e.t_header
+              && configs[j].t_min > load.t_min - (LATENCY_MAX + 10) * CROSSING_NS)
+            exact = 0;
+        for (int j = trigs.size() - 1; exact && j >= 0 && trigs[j].time_ns >= load.t_min - 20.0 * CROSSING_NS; j--)
+          if (trigs[j].time_ns <= load.t_max)
+            exact = 0;
+        for (int j = events_before(0, load.t_max) - 1; exact && j >= 0; j--) begin
+          if (events[j].t_trailer > load.t_min - 2.0 * CROSSING_NS)
+            exact = 0;
+          if (events[j].t_trailer < load.t_min - 300.0 * CROSSING_NS)
+            break;
+        end
+
+        if (exact && e.raw_abs <= k_low + fresh - old_high - 3)
+          result = YES;
+        else if (result == NO)
+          result = MAYBE;
+      end
+
+      // a trigger served late behind a flagged event may follow it
+      if (result == NO && e.t_header - e.t_capture >= 2.0 * CROSSING_NS)
+        for (int j = events.size() - 2; j >= 0 && events[j].t_trailer > e.t_capture; j--)
+          if (events[j].cut_flagged && events[j].epoch == e.epoch)
+            result = MAYBE;
+      return result;
+    endfunction
+
+    // Events captured in [t0, t1), by what the cut must (YES), may or must
+    // not (NO) do to them, and how many of each are flagged.
+    function void cut_tally(real t0, real t1);
+      foreach (tally_total[k]) begin
+        tally_total[k] = 0;
+        tally_flagged[k] = 0;
+      end
+      tally_hits = 0;
+      tally_required = 0;
+      tally_first_raw = 0;
+      tally_last_raw = 0;
+      for (int i = events_before(0, t0); i < events.size() && events[i].t_capture < t1; i++) begin
+        event_rec e = events[i];
+        tally_total[e.cut]++;
+        tally_hits += e.pixel_hits.size();
+        tally_required += e.required_hits;
+        if (e.cov == 4'hf) begin
+          if (tally_flagged[NO] + tally_flagged[MAYBE] + tally_flagged[YES] == 0)
+            tally_first_raw = e.raw_abs;
+          tally_last_raw = e.raw_abs;
+          tally_flagged[e.cut]++;
+        end
+      end
+    endfunction
+
     function void check_cell_overflow(event_rec e, bit [3:0] cov);
       bit must_all;
       bit may_all;
+      int explained = 0;
       restart_window(e, must_all, may_all);
       for (int d = 0; d < COLUMNS; d++) begin
-        bit must = must_all;
+        bit must = must_all || e.cut == YES;
         bit may = may_all;
         // pulses after the capture are not judged yet and may have dropped
         for (int i = next_eval; i < pulses.size() && pulses[i].rise <= e.t_trailer; i++)
@@ -1259,12 +1398,23 @@
               && !window_hits(bx_resets, p.rise, e.t_trailer, 0.0, 0.0))
             must = 1;
         end
+        explained += may;
+        may = may || e.cut != NO;
         if (must && !cov[d])
           fail($sformatf("event %0d ts %0d: cell overflow of column %0d missing", e.number, e.ts8, d));
         if (cov[d] && !may)
           fail($sformatf("event %0d ts %0d: cell overflow in column %0d with no dropped hit",
                          e.number, e.ts8, d));
       end
+
+      // the cut marks no event that kept its hits
+      e.cut_flagged = e.cut != NO && cov == 4'hf && e.pixel_hits.size() == 0;
+      if (e.cut == YES && e.pixel_hits.size() > 0)
+        fail($sformatf("event %0d ts %0d: %0d hits delivered from a crossing past the latency cut",
+                       e.number, e.ts8, e.pixel_hits.size()));
+      else if (e.cut == MAYBE && cov == 4'hf && e.pixel_hits.size() > 0 && explained < COLUMNS)
+        fail($sformatf("event %0d ts %0d: flagged by the latency cut with %0d hits delivered",
+                       e.number, e.ts8, e.pixel_hits.size()));
     endfunction
 
     // END OF RUN
