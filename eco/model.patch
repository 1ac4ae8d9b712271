--- a/model/dcb_model.py
+++ b/model/dcb_model.py
@@ -5,7 +5,6 @@
 # SPECIFICATION FIGURES
 CROSSING_NS = 25.0
 CORE_NS = 7.272
-RING_NS = 100.0
 
 PIXELS = 512
 COLUMNS = 4
@@ -20,7 +19,6 @@
 OVERRUN_GUARD = 240
 REFUSED_MAX = 255
 TOT_MAX = 15
-HANDSHAKE_RING_CYCLES = 8
 
 # Stamp of a rising edge by its delay after the last clk_bx edge: the
 # previous count below 6.5 ns, either count up to 15.5 ns, the current count
@@ -34,6 +32,12 @@
 MATCH_CYCLES = 3
 STATUS_DEPTH = 8
 
+# A trigger served this many cycles after the cycle of a load's ring edge
+# takes the loaded configuration. Trigger control takes the latency at the
+# fourth core edge after the ring edge, and the nominal schedule serves a
+# trigger one cycle after the block would pop it.
+SERVICE_COPY_CYCLES = 5
+
 # Decisions closer than these to a read-out or an expiry of the nominal
 # schedule are left open: a hit so placed may be stored or dropped.
 READ_SLACK_CYCLES = 48
@@ -108,6 +112,8 @@
     delivered_ns: float = 0.0
     ts_abs: int = 0
     epoch: int = 0
+    latency_cut: bool = False
+    latency_cut_may: bool = False
 
     @property
     def count(self):
@@ -177,6 +183,7 @@
         self.beat_ns = {}            # pulse: time its hit beat left
         self.store_depends = {}      # pulse: read-out pulse, or None when unsure
         self.unsure_drops = []       # (pulse, stamp, epoch)
+        self.unsure_cuts = {}        # id(event): pulses freed by the racing step
 
     # TIME HELPERS
     def _in_reset(self, domain, time_ns):
@@ -206,7 +213,8 @@
         loads = sorted(sc.loads, key=lambda item: item[0])
 
         self.config = RESET_CONFIG
-        self.pending_loads = []
+        self.service_config = RESET_CONFIG
+        self.service_loads = []      # (cycle, config)
         self._clear_core()
         self.epoch = 0
         self.epoch_base = 0
@@ -225,6 +233,7 @@
         for cycle in range(cycles):
             now = cycle * step
             self.now = now
+            self.cycle = cycle
             core_reset = self._in_reset("core", now)
             bx_reset = self._in_reset("bx", now)
 
@@ -232,23 +241,12 @@
             if core_reset:
                 self._clear_core()
                 self.config = RESET_CONFIG
-                self.pending_loads = []
+                self.service_config = RESET_CONFIG
+                self.service_loads = []
             elif self.core_reset:
                 self._restart()
             self.core_reset = core_reset
 
-            # ring loads
-            while load_pos < len(loads) and loads[load_pos][0] * CROSSING_NS <= now:
-                load_time, config = loads[load_pos]
-                load_pos += 1
-                if not core_reset and not self._in_reset("ring", load_time * CROSSING_NS):
-                    done = load_time * CROSSING_NS + HANDSHAKE_RING_CYCLES / 2 * RING_NS
-                    self.pending_loads.append((done, config))
-            for item in list(self.pending_loads):
-                if item[0] <= now:
-                    self.pending_loads.remove(item)
-                    self.config = item[1]
-
             # crossing domain reset
             if bx_reset and not bx_reset_before:
                 self.counter_held = True
@@ -265,11 +263,18 @@
                         self.service["drop_after"] = True
             bx_reset_before = bx_reset
 
-            # clk_bx and pixel edges, in time order
+            # clk_bx, ring and pixel edges, in time order
             while True:
                 edge_ns = next_edge * CROSSING_NS
-                pixel_ns = pixel_edges[pixel_pos][0] if pixel_pos < len(pixel_edges) else None
-                if pixel_ns is not None and pixel_ns <= now and pixel_ns < edge_ns:
+                pixel_ns = pixel_edges[pixel_pos][0] if pixel_pos < len(pixel_edges) else math.inf
+                load_ns = loads[load_pos][0] * CROSSING_NS if load_pos < len(loads) else math.inf
+                if load_ns <= now and load_ns < edge_ns and load_ns < pixel_ns:
+                    config = loads[load_pos][1]
+                    load_pos += 1
+                    if not core_reset and not self._in_reset("ring", load_ns):
+                        self._copy(config)
+                    continue
+                if pixel_ns <= now and pixel_ns < edge_ns:
                     time_ns, rising, index = pixel_edges[pixel_pos]
                     pixel_pos += 1
                     if core_reset:
@@ -299,6 +304,10 @@
             if core_reset:
                 continue
 
+            # loads as trigger control sees them
+            while self.service_loads and self.service_loads[0][0] <= cycle:
+                self.service_config = self.service_loads.pop(0)[1]
+
             self._serve(now)
             self._expire()
             self._overrun_check()
@@ -326,6 +335,15 @@
                         continue
                 required.append(hit)
             event.hits = required
+
+            # the crossing whose expiry raced a latency rise
+            if event.latency_cut_may:
+                event.optional.extend(event.hits)
+                event.hits = []
+                for index in self.unsure_cuts[id(event)]:
+                    pixel, rise, fall = self.scenario.pulses[index]
+                    column, row, side = pixel_fields(pixel)
+                    event.optional.append(Hit(column, row, side, tot_allowed(rise, fall), index))
             if event.timing_reset or event.overrun:
                 continue
             for index, stamp, epoch in self.unsure_drops:
@@ -349,9 +367,32 @@
         self.flush = False
         self.overrun = False
         self.expiry = None
+        self.last_step = (None, [])  # expiry timestamp of the last step, pulses it freed
+        self.race = None             # (timestamp, epoch) whose step raced a latency rise
         self.cov_kept = [None] * COLUMNS
         self.restart_count = None
 
+    # CONFIGURATION LOAD
+    # The block's expiry sees a crossing four core edges after its clk_bx edge
+    # (Gray synchroniser, count register, lag), and a loaded latency four core
+    # edges after the ring edge that samples ring_load_i (request synchroniser,
+    # copy cycle, latency register). The model's count moves at the clk_bx
+    # edge itself, so expiry and the cells take the load at the ring edge.
+    # The service runs on the block's schedule and takes it later.
+    def _copy(self, config):
+        old = self.config.active_latency
+        self.config = config
+        self.service_loads.append((self.cycle + SERVICE_COPY_CYCLES, config))
+        self.race = None
+
+        # Whether the block took the step of count - old - 2 before a rise
+        # depends on where the core clock's edges fall between the clk_bx edge
+        # and the ring edge, so a trigger of that crossing may be flagged or not.
+        crossing = self.count - old - 2
+        if config.active_latency > old and self.expiry is not None and self.expiry >= crossing - 1 \
+                and not self.flush and not self.counter_held:
+            self.race = (crossing, self.epoch)
+
     # COUNTER AND CELLS
     def _shown(self, edge):
         if self.counter_held or edge < self.epoch_base:
@@ -441,14 +482,27 @@
             if now - entry.captured_ns < FIFO_SYNC_CYCLES * self.core_ns:
                 return
             self.fifo.pop(0)
-            latency = self.config.active_latency
+            latency = self.service_config.active_latency
             timing_reset = self.flush or entry.epoch != self.epoch
             event = Event(entry.number, (entry.raw - latency) % 256, latency,
                           entry.refused, timing_reset, entry.overrun, [], [], 0, 0, 0,
                           entry.trigger, ts_abs=entry.raw - latency, epoch=entry.epoch)
+            skip = timing_reset or entry.overrun
             self.service = {"event": event, "timestamp": entry.raw - latency,
-                            "skip": timing_reset or entry.overrun,
-                            "wait": MATCH_CYCLES, "ended": [False] * COLUMNS}
+                            "skip": skip, "wait": MATCH_CYCLES, "ended": [False] * COLUMNS}
+
+            # latency cut
+            # Counts are unwrapped here, so every expired trigger is flagged. The
+            # block's 8-bit test can miss one that waited more than 254 crossings.
+            racing = self.race == (event.ts_abs, entry.epoch) and \
+                self.expiry in (event.ts_abs - 1, event.ts_abs)
+            if not skip and racing:
+                event.latency_cut_may = True
+                step, pulses = self.last_step
+                self.unsure_cuts[id(event)] = pulses if step == event.ts_abs == self.expiry else []
+            elif not skip and self.expiry is not None and event.ts_abs <= self.expiry:
+                event.latency_cut = True
+                event.cell_overflow = (1 << COLUMNS) - 1
             self.headers.append(event)
             return
 
@@ -488,7 +542,7 @@
             for slot in pair:
                 if slot.free or slot.open or slot.matched:
                     continue
-                if slot.stamp == timestamp and not self.config.blocks(slot.pixel):
+                if slot.stamp == timestamp and not self.service_config.blocks(slot.pixel):
                     slot.matched = True
 
     def _next_matched(self, column):
@@ -509,6 +563,7 @@
                 slot.freed_by = None
         self.open_slots.clear()
         self.expiry = self.count - self.config.active_latency - 2
+        self.race = None
         self.overrun = False
         # a trigger served now may name a crossing whose hits were dropped
         self.restart_count = self.count
@@ -517,22 +572,31 @@
     def _expire(self):
         if self.expiry is None:
             self.expiry = self.count - self.config.active_latency - 2
-        limit = self.count - self.config.active_latency - 2
         latency = self.config.active_latency
-        pending = [entry.raw - latency for entry in self.fifo if entry.epoch == self.epoch]
+        if self.expiry >= self.count - latency - 2:
+            return
+
+        # Only the FIFO head and the trigger in service hold expiry. After a
+        # latency rise it therefore moves on past triggers queued behind an
+        # expired head, as the block does. The head holds at the timestamp it
+        # will be served with, which lags a load by the service's delay.
+        held = []
+        if self.fifo and self.fifo[0].epoch == self.epoch:
+            held.append(self.fifo[0].raw - self.service_config.active_latency)
         if self.service is not None:
-            pending.append(self.service["timestamp"])
-        if pending:
-            limit = min(limit, min(pending) - 1)
-        if self.expiry >= limit:
+            held.append(self.service["timestamp"])
+        if self.expiry + 1 in held:
             return
         self.expiry += 1
+        freed = []
         for pair in self.slots:
             for slot in pair:
                 if not slot.free and not slot.open and not slot.matched \
                         and slot.stamp == self.expiry:
                     slot.free = True
                     slot.freed_by = ("expire", self.now)
+                    freed.append(slot.pulse)
+        self.last_step = (self.expiry, freed)
         for column in range(COLUMNS):
             if self.cov_kept[column] == self.expiry:
                 self.cov_kept[column] = None
@@ -604,6 +668,8 @@
         if kind == "trailer":
             event.delivered_ns = now
             event.cell_overflow_may = event.cell_overflow | self._recent_drops(now)
+            if event.latency_cut_may:
+                event.cell_overflow_may = (1 << COLUMNS) - 1
             self.events.append(event)
 
     def _recent_drops(self, now):
--- /dev/null
+++ b/tests/cases/latency_fall.json
@@ -0,0 +1,17 @@
+{
+ "loads": [
+  {"time": 2, "latency": 60},
+  {"time": 100.33, "latency": 20}
+ ],
+ "pulses": [
+  [256, 20.76, 21.76],
+  [258, 39.76, 40.76],
+  [260, 80.76, 81.76],
+  [262, 82.76, 83.76],
+  [264, 84.76, 85.76],
+  [266, 89.76, 90.76],
+  [268, 104.76, 105.76]
+ ],
+ "triggers": [80, 99, 100, 102, 104, 109, 124],
+ "end": 220
+}
--- /dev/null
+++ b/tests/cases/latency_rise.json
@@ -0,0 +1,22 @@
+{
+ "loads": [
+  {"time": 50.33, "latency": 60},
+  {"time": 130.33, "latency": 20},
+  {"time": 170.33, "latency": 60},
+  {"time": 250.33, "latency": 20},
+  {"time": 290, "latency": 60}
+ ],
+ "pulses": [
+  [0, 10.76, 11.76],
+  [130, 24.76, 25.76],
+  [260, 27.76, 28.76],
+  [390, 29.76, 30.76],
+  [8, 40.76, 41.76],
+  [138, 148.76, 149.76],
+  [268, 155.76, 156.76],
+  [398, 268.76, 269.76],
+  [16, 275.76, 276.76]
+ ],
+ "triggers": [70, 84, 87, 89, 100, 208, 215, 328, 335],
+ "end": 400
+}
--- /dev/null
+++ b/tests/cases/latency_rise_flush.json
@@ -0,0 +1,13 @@
+{
+ "loads": [
+  {"time": 42.33, "latency": 60}
+ ],
+ "resets": [
+  ["bx", 40, 44]
+ ],
+ "pulses": [
+  [388, 50.76, 51.76]
+ ],
+ "triggers": [38, 46, 50, 55, 110],
+ "end": 200
+}
--- /dev/null
+++ b/tests/cases/latency_rise_in_service.json
@@ -0,0 +1,17 @@
+{
+ "loads": [
+  {"time": 110.33, "latency": 60}
+ ],
+ "pulse_blocks": [
+  {"pixels": [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111, 112, 113, 114, 115, 116, 117, 118, 119, 120, 121, 122, 123, 124, 125, 126, 127], "rise": 80.76, "fall": 81.76}
+ ],
+ "pulses": [
+  [130, 44.76, 45.76],
+  [132, 48.76, 49.76],
+  [134, 60.76, 61.76],
+  [136, 70.76, 71.76],
+  [138, 90.76, 91.76]
+ ],
+ "triggers": [100, 104, 108, 120, 130, 150],
+ "end": 260
+}
--- /dev/null
+++ b/tests/cases/latency_rise_queued.json
@@ -0,0 +1,29 @@
+{
+ "loads": [
+  {"time": 120.33, "latency": 40}
+ ],
+ "pulse_blocks": [
+  {"pixels": [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111, 112, 113, 114, 115, 116, 117, 118, 119, 120, 121, 122, 123, 124, 125, 126, 127, 128, 129, 130, 131, 132, 133, 134, 135, 136, 137, 138, 139, 140, 141, 142, 143, 144, 145, 146, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157, 158, 159, 160, 161, 162, 163, 164, 165, 166, 167, 168, 169, 170, 171, 172, 173, 174, 175, 176, 177, 178, 179, 180, 181, 182, 183, 184, 185, 186, 187, 188, 189, 190, 191, 192, 193, 194, 195, 196, 197, 198, 199, 200, 201, 202, 203, 204, 205, 206, 207, 208, 209, 210, 211, 212, 213, 214, 215, 216, 217, 218, 219, 220, 221, 222, 223, 224, 225, 226, 227, 228, 229, 230, 231, 232, 233, 234, 235, 236, 237, 238, 239, 240, 241, 242, 243, 244, 245, 246, 247, 248, 249, 250, 251, 252, 253, 254, 255, 256, 257, 258, 259, 260, 261, 262, 263, 264, 265, 266, 267, 268, 269, 270, 271, 272, 273, 274, 275, 276, 277, 278, 279, 280, 281, 282, 283, 284, 285, 286, 287, 288, 289, 290, 291, 292, 293, 294, 295, 296, 297, 298, 299, 300, 301, 302, 303, 304, 305, 306, 307, 308, 309, 310, 311, 312, 313, 314, 315, 316, 317, 318, 319, 320, 321, 322, 323, 324, 325, 326, 327, 328, 329, 330, 331, 332, 333, 334, 335, 336, 337, 338, 339, 340, 341, 342, 343, 344, 345, 346, 347, 348, 349, 350, 351, 352, 353, 354, 355, 356, 357, 358, 359, 360, 361, 362, 363, 364, 365, 366, 367, 368, 369, 370, 371, 372, 373, 374, 375, 376, 377, 378, 379, 380, 381, 382, 383], "rise": 40.76, "fall": 41.76}
+ ],
+ "pulses": [
+  [386, 81.76, 82.76],
+  [388, 82.76, 83.76],
+  [390, 83.76, 84.76],
+  [392, 84.76, 85.76],
+  [394, 85.76, 86.76],
+  [396, 86.76, 87.76],
+  [398, 87.76, 88.76],
+  [400, 88.76, 89.76],
+  [402, 89.76, 90.76],
+  [404, 90.76, 91.76],
+  [406, 91.76, 92.76],
+  [408, 92.76, 93.76],
+  [410, 93.76, 94.76],
+  [412, 94.76, 95.76],
+  [414, 95.76, 96.76],
+  [416, 103.76, 104.76],
+  [418, 190.76, 191.76]
+ ],
+ "triggers": [60, 121, 122, 123, 124, 125, 126, 127, 128, 129, 130, 131, 132, 133, 134, 135, 143, 230],
+ "end": 330
+}
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -153,6 +153,128 @@
     assert order[3] == [(3, 21, 1), (0, 20, 0)]
 
 
+# LATENCY CUT
+# The copy takes effect at the load's ring edge, so the count K at the copy
+# is the crossing in which the load's time lies.
+def rise_window(scenario, load, capture):
+    time, config = scenario.loads[load]
+    old = scenario.loads[load - 1][1].active_latency if load > 0 else model.LATENCY_RESET
+    edge = int(time) + config.active_latency - old
+    if capture <= edge - 3:
+        return "flagged"
+    return "either" if capture == edge - 2 else "kept"
+
+
+def assert_window(scenario, load, event):
+    window = rise_window(scenario, load, scenario.triggers[event.trigger])
+    if window == "flagged":
+        assert event.latency_cut and event.cell_overflow == 0b1111 and event.count == 0
+    elif window == "either":
+        assert event.latency_cut_may and not event.latency_cut
+        assert event.cell_overflow_may == 0b1111 and not event.hits
+    else:
+        assert not event.latency_cut and not event.latency_cut_may
+    return window
+
+
+def optional_pixels(event):
+    return sorted((hit.column, hit.row, hit.side) for hit in event.optional)
+
+
+def test_latency_rise_window():
+    events, state = run_case("latency_rise")
+    scenario = state.scenario
+    windows = [assert_window(scenario, load, event)
+               for load, group in ((0, events[:5]), (2, events[5:7]), (4, events[7:]))
+               for event in group]
+    assert windows == ["flagged"] * 3 + ["kept"] * 2 + ["either", "kept"] * 2
+    assert [event.latency for event in events] == [60] * 9
+    assert [event.latency_cut for event in events] == [True] * 3 + [False] * 6
+    assert [pixels(event) for event in events] == [[], [], [], [(3, 3, 0)], [(0, 4, 0)],
+                                                   [], [(2, 6, 0)], [], [(0, 8, 0)]]
+
+    # The second rise's ring edge lies 8.25 ns after the clk_bx edge, so the
+    # model has already taken the step of crossing 148. The third lies on the
+    # clk_bx edge of crossing 290, and the model has not yet taken the step
+    # of crossing 268. The block can do either, so the hit is optional both ways.
+    assert [optional_pixels(event) for event in events[5:]] == [[(1, 5, 0)], [], [(3, 7, 0)], []]
+    assert not any(event.optional for event in events[:5])
+    assert [event.cell_overflow for event in events[5:]] == [0] * 4
+
+
+def test_latency_rise_flags_trigger_queued_behind_expired():
+    events, state = run_case("latency_rise_queued")
+    scenario = state.scenario
+
+    # The first event's 384 hits hold the merge, so the expired triggers
+    # stall in service and at the head. Expiry moves on past the trigger of
+    # crossing 143, which lies after the window but waits behind them.
+    assert events[0].count == 384 and events[0].latency == 20
+    windows = [rise_window(scenario, 0, scenario.triggers[event.trigger]) for event in events[1:]]
+    assert windows == ["flagged"] * 15 + ["kept"] * 2
+    assert [event.cell_overflow for event in events] == [0] + [0b1111] * 16 + [0]
+    assert [event.latency_cut for event in events] == [False] + [True] * 16 + [False]
+    assert all(event.count == 0 for event in events[1:17])
+    assert pixels(events[17]) == [(3, 17, 0)]
+
+    # without the first event's hits nothing stalls, and the same trigger keeps its hit
+    scenario = model.load_scenario(CASES / "latency_rise_queued.json")
+    scenario.pulses = [pulse for pulse in scenario.pulses if pulse[1] > 50]
+    events, _ = model.run(scenario)
+    for event in events[1:]:
+        assert_window(scenario, 0, event)
+    assert [event.latency_cut for event in events] == [False] + [True] * 15 + [False] * 2
+    assert [pixels(event) for event in events[16:]] == [[(3, 16, 0)], [(3, 17, 0)]]
+
+
+def test_latency_fall_loses_nothing():
+    events, _ = run_case("latency_fall")
+
+    # The trigger of crossing 99 is captured 8.25 ns before the ring edge and
+    # served with latency 60. It holds expiry below its own crossing, so the
+    # fall does not expire it while it waits.
+    assert [event.latency for event in events] == [60, 60] + [20] * 5
+    assert [event.cell_overflow_may for event in events] == [0] * 7
+    assert not any(event.latency_cut or event.latency_cut_may for event in events)
+    assert [pixels(event) for event in events] == [[(2, row, 0)] for row in range(7)]
+
+
+def test_latency_rise_during_service():
+    events, state = run_case("latency_rise_in_service")
+
+    # The trigger in service keeps latency 20 and holds expiry below crossing
+    # 80. Those of crossings 104 and 108 wait in the FIFO at the change.
+    assert (events[0].latency, events[0].count, events[0].cell_overflow) == (20, 128, 0)
+    assert [event.latency for event in events[1:]] == [60] * 5
+    windows = [assert_window(state.scenario, 0, event) for event in events[1:]]
+    assert windows == ["flagged"] * 4 + ["kept"]
+    assert [event.cell_overflow for event in events] == [0] + [0b1111] * 4 + [0]
+    assert pixels(events[5]) == [(1, 5, 0)]
+
+
+def test_latency_rise_across_restart():
+    events, _ = run_case("latency_rise_flush")
+
+    # The copy lands in the crossing-domain reset, and the restart sets
+    # expiry from latency 60. The restart's record, not the cut, flags the
+    # events that ask for flushed crossings.
+    assert [event.latency for event in events] == [20] + [60] * 4
+    assert [event.timing_reset for event in events] == [True] + [False] * 4
+    assert [event.number for event in events] == [0, 0, 1, 2, 3]
+    assert not any(event.latency_cut or event.latency_cut_may for event in events)
+    assert [event.cell_overflow for event in events] == [0, 0b1111, 0b1111, 0b1111, 0]
+    assert pixels(events[4]) == [(3, 2, 0)]
+
+    # without the reset the same triggers have expired
+    scenario = model.load_scenario(CASES / "latency_rise_flush.json")
+    scenario.resets = []
+    events, _ = model.run(scenario)
+    windows = [assert_window(scenario, 0, event) for event in events[1:]]
+    assert windows == ["flagged"] * 3 + ["kept"]
+    assert [event.latency_cut for event in events] == [False] + [True] * 3 + [False]
+    assert pixels(events[4]) == [(3, 2, 0)]
+
+
 @pytest.mark.parametrize("name", sorted(path.stem for path in CASES.glob("*.json")))
 def test_events_in_trigger_order(name):
     events, state = run_case(name)
