`timescale 1ns/1ps

module dcb_tb;
  import dcb_tb_pkg::*;

  // CLOCKS
  localparam real CORE_PHASE = 0.9;
  localparam real BX_PHASE = 3.1;
  localparam real RING_PHASE = 11.3;
  localparam real HIT_PHASE = 19.0;      // clear of the stamp window

  real core_period = 7.272;
  logic clk_core = 1'b0;
  logic clk_bx = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.272;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(BX_PHASE);
    forever begin
      clk_bx = 1'b1;
      #(CROSSING_NS / 2.0);
      clk_bx = 1'b0;
      #(CROSSING_NS / 2.0);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic         rst_core_n = 1'b1;
  logic         rst_bx_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [511:0] disc = '0;
  logic         trig = 1'b0;
  logic         ring_data = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_load = 1'b0;
  logic         ready = 1'b1;
  wire          ring_data_o;
  wire          ring_shift_o;
  wire          ring_load_o;
  wire  [63:0]  evt_data;
  wire          evt_valid;
  wire  [10:0]  scan_out;

  dcb dut (
    .clk_core     (clk_core),
    .clk_bx       (clk_bx),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_bx_n     (rst_bx_n),
    .rst_ring_n   (rst_ring_n),
    .disc_i       (disc),
    .trig_i       (trig),
    .ring_data_i  (ring_data),
    .ring_shift_i (ring_shift),
    .ring_load_i  (ring_load),
    .ring_data_o  (ring_data_o),
    .ring_shift_o (ring_shift_o),
    .ring_load_o  (ring_load_o),
    .evt_data_o   (evt_data),
    .evt_valid_o  (evt_valid),
    .evt_ready_i  (ready),
    .scan_en_i    (1'b0),
    .test_mode_i  (1'b0),
    .scan_in_i    (11'd0),
    .scan_out_o   (scan_out)
  );

  dcb_checker chk;
  string test_name;
  bit finished = 1'b0;
  real watchdog_ns = 2.0e6;
  real ring_release = -1.0e9;
  int  ring_edges_released = 3;
  int  ring_edges_held = 0;

  // CROSSINGS AND TRIGGERS
  int  bx_edges = 0;                     // index of the next clk_bx edge
  bit  trig_plan[int];

  function automatic real edge_at(int index);
    return BX_PHASE + CROSSING_NS * real'(index);
  endfunction

  always @(posedge clk_bx) begin
    int index;
    index = bx_edges;
    chk.note_bx_edge($realtime);
    if (trig === 1'b1) begin
      chk.note_trigger(index, $realtime);
      if (chk.verbose)
        $display("STIM trigger %0d", index);
    end
    bx_edges = index + 1;
    #2.0;
    trig = trig_plan.exists(index + 1);
  end

  task automatic trigger_at(int index);
    if (index <= bx_edges)
      chk.fail($sformatf("bench: trigger at edge %0d planned too late", index));
    trig_plan[index] = 1'b1;
  endtask

  task automatic wait_edge(int index);
    while (bx_edges <= index)
      @(posedge clk_bx);
    #1.0;
  endtask

  // PIXELS
  task automatic pulse(int pixel, real rise, real fall);
    if (rise <= $realtime) begin
      chk.fail($sformatf("bench: pulse on pixel %0d planned in the past", pixel));
      return;
    end
    chk.note_pulse(pixel, rise, fall);
    if (chk.verbose)
      $display("STIM pulse %0d %0.3f %0.3f", pixel, rise, fall);
    fork
      begin
        #(rise - $realtime);
        disc[pixel] = 1'b1;
        #(fall - rise);
        disc[pixel] = 1'b0;
      end
    join_none
  endtask

  // a hit in the crossing after edge, lasting the given number of crossings
  task automatic hit(int pixel, int index, real crossings);
    real rise = edge_at(index) + HIT_PHASE;
    pulse(pixel, rise, rise + crossings * CROSSING_NS);
  endtask

  // OUTPUT READINESS
  bit ready_pattern[$];
  int ready_position = 0;

  always @(negedge clk_core) begin
    if (ready_pattern.size() > 0) begin
      ready = ready_pattern[ready_position % ready_pattern.size()];
      ready_position++;
    end
    chk.note_ready(ready, $realtime);
  end

  task automatic ready_hold(bit level);
    ready_pattern.delete();
    ready_pattern.push_back(level);
    ready_position = 0;
  endtask

  // RESETS
  task automatic reset_fall(int domain);
    case (domain)
      0: rst_core_n = 1'b0;
      1: rst_bx_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    chk.note_reset_fall(domain, $realtime);
    if (domain == 2)
      ring_reset_fall();
  endtask

  task automatic reset_rise(int domain);
    case (domain)
      0: rst_core_n = 1'b1;
      1: rst_bx_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
    chk.note_reset_rise(domain, $realtime);
    if (domain == 2) begin
      ring_release = $realtime;
      ring_edges_released = 0;
    end
  endtask

  task automatic reset_pulse(int domain, real length);
    reset_fall(domain);
    #(length);
    reset_rise(domain);
  endtask

  // CONFIGURATION RING
  bit [CHAIN_BITS-1:0] chain = '0;
  bit [CHAIN_BITS-1:0] chain_known = '0;
  bit  load_busy = 1'b0;
  bit  ring_in_reset = 1'b0;

  task automatic ring_reset_fall();
    ring_in_reset = 1'b1;
  endtask

  always @(posedge clk_ring) begin
    bit shift_in;
    bit load_in;
    bit data_in;
    bit settled;
    bit expect_data;
    bit expect_defined;
    shift_in = ring_shift;
    load_in = ring_load;
    data_in = ring_data;
    settled = !ring_in_reset && $realtime > ring_release + 3.0 * RING_NS;
    expect_data = chain[CHAIN_BITS - 1];
    expect_defined = chain_known[CHAIN_BITS - 1];
    if (rst_ring_n && ring_in_reset && $realtime > ring_release)
      ring_in_reset = 1'b0;
    if (settled && shift_in && !load_in && !load_busy) begin
      chain = {chain[CHAIN_BITS-2:0], data_in};
      chain_known = {chain_known[CHAIN_BITS-2:0], 1'b1};
    end
    if (rst_ring_n && $realtime > ring_release)
      ring_edges_released++;
    if (!rst_ring_n)
      ring_edges_held++;
    else
      ring_edges_held = 0;
    #1.0;
    if (!rst_ring_n && $realtime > ring_release) begin
      // the assertion is synchronised too, over three edges
      if (ring_edges_held > 3 && (ring_shift_o !== 1'b0 || ring_load_o !== 1'b0 || ring_data_o !== 1'b0))
        chk.fail("ring outputs not cleared in ring reset");
    end else if (ring_edges_released <= 2) begin
      // the release takes two edges of the ring's reset synchroniser
      if (ring_shift_o !== 1'b0 || ring_load_o !== 1'b0 || ring_data_o !== 1'b0)
        chk.fail($sformatf("ring outputs moved %0d edges after the ring reset released", ring_edges_released));
    end else if (settled) begin
      if (ring_shift_o !== shift_in)
        chk.fail($sformatf("ring_shift_o %b, ring_shift_i was %b", ring_shift_o, shift_in));
      if (ring_load_o !== load_in)
        chk.fail($sformatf("ring_load_o %b, ring_load_i was %b", ring_load_o, load_in));
      if (expect_defined && ring_data_o !== expect_data)
        chk.fail($sformatf("ring_data_o %b, chain end was %b", ring_data_o, expect_data));
    end
  end

  task automatic ring_idle_edge();
    @(posedge clk_ring);
    #5.0;
  endtask

  function automatic bit [CHAIN_BITS-1:0] make_chain(bit [511:0] mask, int latency, bit [3:0] enable);
    return {enable, latency[7:0], mask};
  endfunction

  // Shifts a whole configuration in; the first bit sent ends in c[523].
  task automatic ring_shift_all(bit [CHAIN_BITS-1:0] value);
    ring_idle_edge();
    for (int k = CHAIN_BITS - 1; k >= 0; k--) begin
      ring_data = value[k];
      ring_shift = 1'b1;
      ring_idle_edge();
    end
    ring_shift = 1'b0;
    ring_data = 1'b0;
  endtask

  // One load request, then the controller's wait. With shift_edges, the
  // shift enable is also high at the request edge and the edges after it,
  // with ones and zeros in turn on the data.
  task automatic ring_load_now(int wait_cycles = 10, bit at_once = 1'b0, int shift_edges = 0);
    real t;
    bit  certain;
    bit  ignored;
    if (!at_once)
      ring_idle_edge();
    ring_load = 1'b1;
    if (shift_edges > 0) begin
      ring_shift = 1'b1;
      ring_data = 1'b1;
    end
    @(posedge clk_ring);
    t = $realtime;
    #5.0;
    ring_load = 1'b0;
    load_busy = 1'b1;
    load_decision(t, certain, ignored);
    if (!ignored)
      chk.note_load(t, chain, certain);
    if (chk.verbose && !ignored && certain)
      $display("STIM load %0.3f %0d %0d %0h", t, chain[519:512], chain[523:520], chain[511:0]);
    for (int k = 1; k <= wait_cycles; k++) begin
      if (k >= shift_edges) begin
        ring_shift = 1'b0;
        ring_data = 1'b0;
      end else begin
        ring_data = !ring_data;
      end
      @(posedge clk_ring);
      #5.0;
    end
    load_busy = 1'b0;
  endtask

  // A load is ignored while the ring or core reset holds it, and uncertain
  // near either reset's edges.
  task automatic load_decision(real t, output bit certain, output bit ignored);
    real finish = t + HANDSHAKE_RING_CYCLES * RING_NS + 50.0;
    certain = 1'b1;
    ignored = 1'b0;
    if (chain_known != '1)
      chk.fail("bench: load of a chain that is not fully known");
    foreach (chk.core_resets[i]) begin
      if (chk.core_resets[i].fall + 3.0 * RING_NS <= t && chk.core_resets[i].rise >= t)
        ignored = 1'b1;
      else if (chk.core_resets[i].fall <= finish && chk.core_resets[i].rise + 4.0 * RING_NS >= t)
        certain = 1'b0;
    end
    foreach (chk.ring_resets[i]) begin
      if (chk.ring_resets[i].fall + 3.0 * RING_NS <= t && chk.ring_resets[i].rise >= t)
        ignored = 1'b1;
      else if (chk.ring_resets[i].fall <= finish && chk.ring_resets[i].rise + 4.0 * RING_NS >= t)
        certain = 1'b0;
    end
  endtask

  task automatic configure(bit [511:0] mask, int latency, bit [3:0] enable);
    ring_shift_all(make_chain(mask, latency, enable));
    ring_load_now();
  endtask

  // a load request sampled at the first ring edge at or after a crossing edge
  task automatic ring_load_at(int index);
    ring_idle_edge();
    while ($realtime + RING_NS - 5.0 < edge_at(index))
      ring_idle_edge();
    ring_load_now(10, 1'b1);
  endtask

  // EVENT MONITOR
  bit  in_event = 1'b0;
  bit  held_valid = 1'b0;
  bit  [63:0] held_data;
  bit  core_low_before = 1'b0;
  bit  reset_acted = 1'b0;
  real first_hit_time = -1.0;
  int  events_seen = 0;
  int  hits_seen = 0;

  // figures
  int  burst_size = 0;
  real burst_first_hit = -1.0;
  int  burst_hits = 0;
  int  burst_events = 0;
  real window_cycles = 0.0;
  int  window_hits = 0;
  int  latency_max = -1;
  bit  measure_latency = 1'b0;

  always @(posedge clk_core) begin
    bit valid_now;
    bit [63:0] data_now;
    bit ready_now;
    bit core_low;
    real t;
    valid_now = evt_valid;
    data_now = evt_data;
    ready_now = ready;
    core_low = !rst_core_n;
    t = $realtime;

    if (core_low && core_low_before) begin
      if (evt_valid !== 1'b0)
        chk.fail("evt_valid_o not low in core reset");
      chk.core_reset();
      held_valid = 1'b0;
      if (in_event)
        abort_event();
    end else if (reset_acted && !core_low) begin
      if ($isunknown(evt_valid))
        chk.fail("evt_valid_o unknown");
      else if (evt_valid && $isunknown(evt_data))
        chk.fail("evt_data_o unknown while valid");
      if (held_valid && (!valid_now || data_now !== held_data))
        chk.fail($sformatf("beat %016h withdrawn or changed to %b/%016h before it was taken",
                           held_data, valid_now, data_now));
      if (valid_now && ready_now)
        take_beat(data_now, t);
      held_valid = valid_now && !ready_now;
      held_data = data_now;
    end else if (core_low) begin
      held_valid = 1'b0;
    end
    core_low_before = core_low;
  end

  task automatic abort_event();
    in_event = 1'b0;
    chk.abort_event();
  endtask

  task automatic take_beat(bit [63:0] beat, real t);
    chk.beats++;
    case (beat[63:62])
      2'b11: begin
        if (in_event)
          chk.fail("header inside an event");
        in_event = 1'b1;
        first_hit_time = -1.0;
        chk.header(beat, t);
      end
      2'b10: begin
        if (!in_event)
          chk.fail($sformatf("hit beat %016h outside an event", beat));
        else begin
          if (first_hit_time < 0.0)
            first_hit_time = t;
          chk.hit_beat(beat, t);
        end
      end
      2'b01: begin
        if (!in_event)
          chk.fail($sformatf("trailer %016h outside an event", beat));
        else
          finish_event(beat, t);
        in_event = 1'b0;
      end
      default:
        chk.fail($sformatf("malformed beat %016h", beat));
    endcase
  endtask

  task automatic finish_event(bit [63:0] beat, real t);
    event_rec e = chk.current;
    int count = beat[45:36];
    if (e != null && measure_latency && first_hit_time >= 0.0) begin
      real first_core = CORE_PHASE + core_period * $ceil((e.t_capture - CORE_PHASE) / core_period + 1.0e-6);
      int cycles = $rtoi((first_hit_time - first_core) / core_period + 0.5);
      if (cycles > latency_max)
        latency_max = cycles;
    end
    if (burst_size > 0) begin
      if (burst_first_hit < 0.0 && first_hit_time >= 0.0)
        burst_first_hit = first_hit_time;
      burst_hits += count;
      burst_events++;
      if (burst_events == burst_size) begin
        if (burst_first_hit >= 0.0) begin
          real cycles = $floor((t - burst_first_hit) / core_period + 0.5) + 1.0;
          window_cycles += cycles;
          window_hits += burst_hits;
          if (1000.0 * burst_hits < BURST_RATE_MIN * cycles)
            chk.fail($sformatf("burst ending at event %0d: %0d hits in %0.0f cycles", events_seen, burst_hits, cycles));
        end
        burst_first_hit = -1.0;
        burst_hits = 0;
        burst_events = 0;
      end
    end
    events_seen++;
    hits_seen += count;
    chk.trailer(beat, t);
  endtask

  // TEST SUPPORT
  // The resets start released, so that every reset synchroniser holds a
  // defined high level before the asserting edge arrives. A reset that is
  // low from time zero gives clock-gated registers no edge to act on.
  task automatic power_up(real core_length = 600.0, real bx_length = 200.0, real ring_length = 400.0);
    #(4.0 * RING_NS);
    fork
      reset_pulse(0, core_length);
      reset_pulse(1, bx_length);
      reset_pulse(2, ring_length);
    join
    reset_acted = 1'b1;
    #200.0;
  endtask

  // Waits until no beat has moved for a while.
  task automatic drain(real quiet_ns = 3000.0);
    real last_beat = $realtime;
    int seen = events_seen;
    ready_hold(1'b1);
    while ($realtime - last_beat < quiet_ns) begin
      #(100.0);
      if (events_seen != seen || in_event || evt_valid) begin
        seen = events_seen;
        last_beat = $realtime;
      end
    end
  endtask

  // TESTS
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "overflow": test_overflow();
      "backpressure": test_backpressure();
      "masks": test_masks();
      "wrap": test_wrap();
      "ready": test_ready();
      "reset_core": test_reset_core();
      "reset_bx": test_reset_bx();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "reset_xfer": test_reset_xfer();
      default: chk.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Bursts of four triggers two crossings apart, 16 hits per column each.
  task automatic test_workload();
    int bursts = 8;
    int start;
    watchdog_ns = 60000.0;
    power_up();
    burst_size = 4;
    start = bx_edges + 30;
    for (int b = 0; b < bursts; b++) begin
      int first = start + 72 * b;
      for (int j = 0; j < 4; j++) begin
        int trigger_edge = first + 2 * j;
        int hit_edge = trigger_edge - LATENCY_RESET - 1;
        for (int column = 0; column < COLUMNS; column++)
          for (int n = 0; n < 16; n++) begin
            int row = (16 * j + 5 * n + 3 * column + b) % 64;
            int side = (n + b + column) % 2;
            hit(pixel_of(column, row, side), hit_edge, 1 + (n + j) % 3);
          end
        trigger_at(trigger_edge);
      end
      wait_edge(first - 20);
    end
    wait_edge(start + 72 * bursts);
    drain();
    if (window_cycles > 0.0)
      $display("FIGURE hits_per_kcycle %0d", $rtoi(1000.0 * window_hits / window_cycles + 0.5));
    else
      chk.fail("workload: no burst was measured");
    if (hits_seen != bursts * 4 * 64)
      chk.fail($sformatf("workload: %0d hits delivered, %0d sent", hits_seen, bursts * 4 * 64));
  endtask

  // every pixel of a column, or of all columns, in one crossing
  task automatic hit_column(int column, int index, int side_mask = 3);
    for (int row = 0; row < 64; row++)
      for (int side = 0; side < 2; side++)
        if (side_mask[side])
          hit(pixel_of(column, row, side), index, 1);
  endtask

  task automatic hit_all(int index, int side_mask = 3);
    for (int column = 0; column < COLUMNS; column++)
      hit_column(column, index, side_mask);
  endtask

  // 16 hits per column in rows that the neighbouring calls do not use
  task automatic hit_block(int index, int block);
    for (int column = 0; column < COLUMNS; column++)
      for (int n = 0; n < 16; n++)
        hit(pixel_of(column, 16 * (block % 4) + n, (block / 4 + n + column) % 2), index, 1);
  endtask

  // a few hits per column for traffic
  task automatic hit_spread(int index, int per_column, int seed);
    for (int column = 0; column < COLUMNS; column++)
      for (int n = 0; n < per_column; n++)
        hit(pixel_of(column, (seed + 7 * n + 11 * column) % 64, (n + seed) % 2), index, 1 + n % 2);
  endtask

  // Third hit in a pair, two sides at once, a full trigger FIFO and a full queue.
  task automatic test_overflow();
    int h;
    watchdog_ns = 250000.0;
    power_up();

    // every pair: side 1 alone, then both sides together with one slot left
    h = bx_edges + 10;
    for (int pair = 0; pair < PIXELS / 2; pair++)
      hit(2 * pair + 1, h, 1);
    for (int pair = 0; pair < PIXELS / 2; pair++) begin
      hit(2 * pair, h + 2, 1);
      hit(2 * pair + 1, h + 2, 1);
    end
    trigger_at(h + LATENCY_RESET + 1);
    trigger_at(h + LATENCY_RESET + 3);

    // every pair: side 0, side 1, then side 0 again with no slot left
    h = h + 80;
    for (int pair = 0; pair < PIXELS / 2; pair++) begin
      hit(2 * pair, h, 1);
      hit(2 * pair + 1, h + 1, 1);
      hit(2 * pair, h + 2, 1);
    end
    for (int j = 0; j < 3; j++)
      trigger_at(h + LATENCY_RESET + 1 + j);
    wait_edge(h + 80);

    // each pair alone in its column, so that its own cell overflow flag is
    // the only one the events can carry: two sides together with one slot
    // left, then a third hit on one side
    h = bx_edges + 10;
    for (int round = 0; round < 128; round++) begin
      int row = round % 64;
      int t = h + 30 * round;
      wait_edge(t - 5);
      for (int column = 0; column < COLUMNS; column++)
        if (round < 64) begin
          hit(pixel_of(column, row, 1), t, 1);
          hit(pixel_of(column, row, 0), t + 2, 1);
          hit(pixel_of(column, row, 1), t + 2, 1);
        end else begin
          hit(pixel_of(column, row, 0), t, 1);
          hit(pixel_of(column, row, 1), t + 1, 1);
          hit(pixel_of(column, row, 0), t + 2, 1);
        end
      trigger_at(t + LATENCY_RESET + 1);
      trigger_at(t + LATENCY_RESET + 3);
    end
    wait_edge(h + 30 * 128 + 30);

    // third hit in a pair is dropped
    h = bx_edges + 10;
    for (int k = 0; k < 4; k++) begin
      hit(pixel_of(k, 5 + k, 0), h, 1);
      hit(pixel_of(k, 5 + k, 1), h + 1, 1);
      hit(pixel_of(k, 5 + k, 0), h + 2, 1);
    end
    // both sides together with one slot free: side 0 wins
    hit(pixel_of(2, 40, 1), h, 1);
    hit(pixel_of(2, 40, 0), h + 2, 1);
    hit(pixel_of(2, 40, 1), h + 2, 1);
    for (int j = 0; j < 3; j++)
      trigger_at(h + LATENCY_RESET + 1 + j);
    trigger_at(h + LATENCY_RESET + 40);
    wait_edge(h + 70);
    if (chk.cell_overflow_events < 8 + 2 * 128)
      chk.fail($sformatf("overflow: %0d events with cell overflow, %0d expected", chk.cell_overflow_events, 8 + 2 * 128));

    // full trigger FIFO behind one long event
    h = bx_edges + 10;
    hit_column(0, h);
    for (int j = 0; j < 25; j++)
      trigger_at(h + LATENCY_RESET + 1 + j);
    trigger_at(h + LATENCY_RESET + 90);
    wait_edge(h + LATENCY_RESET + 100);
    drain(1000.0);
    if (chk.refused_peak == 0)
      chk.fail("overflow: no trigger was refused behind a 128-hit event");

    // full column queue under back-pressure
    ready_hold(1'b0);
    h = bx_edges + 10;
    hit_all(h);
    trigger_at(h + LATENCY_RESET + 1);
    hit_all(h + 70);
    trigger_at(h + 70 + LATENCY_RESET + 1);
    for (int b = 0; b < 6; b++) begin
      int e = h + 140 + 70 * b;
      wait_edge(e - 20);
      hit_column(0, e);
      trigger_at(e + LATENCY_RESET + 1);
    end
    wait_edge(h + 140 + 70 * 6 + 10);
    drain();
    if (chk.queue_overflow_events == 0)
      chk.fail("overflow: no event carried queue overflow");
  endtask

  // evt_ready_i low for over 256 crossings with hits and triggers arriving.
  task automatic test_backpressure();
    int x;
    int aliased[3] = '{140, 190, 240};
    watchdog_ns = 150000.0;
    power_up();
    x = bx_edges + 10;
    ready_hold(1'b0);

    // four large events fill the output buffer
    hit_all(x, 1);
    hit_all(x + 2, 2);
    trigger_at(x + 21);
    trigger_at(x + 23);
    wait_edge(x + 30);
    hit_all(x + 50, 1);
    trigger_at(x + 71);
    hit_all(x + 75, 2);
    trigger_at(x + 96);

    // end-of-event entries that differ in every column, while the status
    // queues fill
    for (int k = 0; k < 6; k++) begin
      for (int column = 0; column < COLUMNS; column++)
        for (int n = 0; n <= k; n++)
          hit(pixel_of(column, 10 * n + k, 0), x + 109 + k, 1);
      trigger_at(x + 130 + k);
    end

    // untriggered hits whose 8-bit crossing later triggers alias
    foreach (aliased[i]) begin
      hit(pixel_of(1, 2 * i, 0), x + aliased[i], 1);
      trigger_at(x + aliased[i] + 256 + 21);
    end

    // sparse triggers while the block stalls, a hit during the overrun
    for (int j = 160; j < 700; j += 25)
      trigger_at(x + j);
    hit(pixel_of(2, 3, 1), x + 590, 1);
    trigger_at(x + 611);

    // a dense run that refuses more than 255 triggers
    for (int j = 720; j < 1000; j++)
      trigger_at(x + j);
    wait_edge(x + 1005);
    ready_hold(1'b1);
    wait_edge(x + 1080);
    hit(pixel_of(2, 3, 0), x + 1100, 1);
    hit_spread(x + 1110, 4, 3);
    trigger_at(x + 1121);
    trigger_at(x + 1131);
    wait_edge(x + 1140);
    drain();
    if (chk.overrun_events == 0)
      chk.fail("backpressure: no event was flagged OV");
    if (chk.refused_peak != REFUSED_MAX)
      chk.fail($sformatf("backpressure: refused count peaked at %0d, not %0d", chk.refused_peak, REFUSED_MAX));

    watchdog_ns = $realtime + 60000.0;
    overrun_keeps_drop(255);
  endtask

  // Column 3 drops a hit in crossing s, and the trigger for s waits unmarked
  // behind a full output while the overrun starts. A second drop under the
  // block, late crossings after s, has an 8-bit stamp just below s, and the
  // event of s must still carry the column's cell overflow bit.
  task automatic overrun_keeps_drop(int late);
    int c0 = bx_edges + 10;
    int s = c0 + 200;
    int kept = -1;
    int marked = -1;
    bit dropped = 1'b0;
    ready_hold(1'b0);

    // 22 events of 32 hits in each of columns 0 to 2, then six with none
    for (int k = 0; k < 22; k++) begin
      for (int column = 0; column < 3; column++)
        for (int n = 0; n < 32; n++)
          hit(pixel_of(column, 32 * (k % 2) + n, (k / 2) % 2), c0 + 9 * k, 1);
      trigger_at(c0 + 9 * k + LATENCY_RESET + 1);
    end
    for (int j = 0; j < 6; j++)
      trigger_at(c0 + 212 + j);

    // a full pair drops its third hit beside a kept one
    hit(pixel_of(3, 40, 0), s - 2, 1);
    hit(pixel_of(3, 40, 1), s - 1, 1);
    hit(pixel_of(3, 40, 0), s, 1);
    hit(pixel_of(3, 50, 1), s, 1);
    trigger_at(s + LATENCY_RESET + 1);

    // a trigger marked OV, then the drop under the block
    trigger_at(s + 243);
    hit(pixel_of(3, 60, 0), s + late, 1);
    wait_edge(s + late + 5);
    ready_hold(1'b1);
    drain(1000.0);

    // The checker requires the bit once the drop is a sure cell overflow.
    foreach (chk.pulses[i])
      if (chk.pulses[i].pixel == pixel_of(3, 40, 0) && chk.pulses[i].rise == edge_at(s) + HIT_PHASE)
        dropped = chk.pulses[i].cov_drop == YES;
    foreach (chk.events[i]) begin
      if (chk.trigs[chk.events[i].trig].edge_index == s + LATENCY_RESET + 1)
        kept = i;
      if (chk.trigs[chk.events[i].trig].edge_index == s + 243)
        marked = i;
    end
    if (!dropped)
      chk.fail($sformatf("bench: the third hit in crossing %0d is not a sure cell overflow", s));
    if (kept < 0 || chk.events[kept].overrun || chk.events[kept].column_hits[3] != 1)
      chk.fail($sformatf("bench: no unmarked event with the kept hit of crossing %0d", s));
    if (marked < 0 || !chk.events[marked].overrun)
      chk.fail($sformatf("bench: the trigger at edge %0d gave no OV event", s + 243));
  endtask

  // Masks, a mask loaded after the hit, column enable, the latency clamp,
  // and latency changes with triggers running.
  task automatic test_masks();
    bit [511:0] mask = '0;
    int h;
    int latency;
    watchdog_ns = 600000.0;
    power_up();

    // a mask and latency 60
    latency = 60;
    for (int k = 0; k < 8; k++)
      mask[pixel_of(k % 4, 8 * k, k % 2)] = 1'b1;
    configure(mask, latency, 4'b1111);
    h = bx_edges + 10;
    for (int k = 0; k < 8; k++) begin
      hit(pixel_of(k % 4, 8 * k, k % 2), h, 1);
      hit(pixel_of(k % 4, 8 * k, 1 - k % 2), h, 1);
      hit(pixel_of(k % 4, 8 * k + 1, k % 2), h, 1);
    end
    trigger_at(h + latency + 1);
    wait_edge(h + latency + 10);

    // a mask loaded after the hit and before its trigger
    mask = '0;
    mask[pixel_of(3, 33, 1)] = 1'b1;
    mask[pixel_of(0, 2, 0)] = 1'b1;
    ring_shift_all(make_chain(mask, latency, 4'b1111));
    h = bx_edges + 4;
    hit(pixel_of(3, 33, 1), h, 1);
    hit(pixel_of(0, 2, 0), h, 1);
    hit(pixel_of(3, 34, 1), h, 1);
    trigger_at(h + latency + 1);
    wait_edge(h + 1);
    ring_load_now();
    wait_edge(h + latency + 20);

    // a disabled column behaves as masked, with no cell overflow
    configure('0, LATENCY_RESET, 4'b1011);
    h = bx_edges + 5;
    hit(pixel_of(2, 7, 0), h, 1);
    hit(pixel_of(2, 7, 1), h + 1, 1);
    hit(pixel_of(2, 7, 0), h + 2, 1);
    hit(pixel_of(1, 7, 0), h, 1);
    hit(pixel_of(3, 63, 1), h + 2, 1);
    for (int j = 0; j < 3; j++)
      trigger_at(h + LATENCY_RESET + 1 + j);
    wait_edge(h + LATENCY_RESET + 20);

    // latency clamped at both limits
    configure('0, 5, 4'b1111);
    h = bx_edges + 5;
    hit_spread(h, 2, 5);
    trigger_at(h + LATENCY_MIN + 1);
    wait_edge(h + LATENCY_MIN + 15);
    configure('0, 250, 4'b1111);
    h = bx_edges + 5;
    hit_spread(h, 2, 9);
    hit(pixel_of(0, 50, 0), h + 100, 1);
    trigger_at(h + LATENCY_MAX + 1);
    wait_edge(h + LATENCY_MAX + 20);
    drain(1000.0);

    // latency changes with triggers running
    cut_fall(LATENCY_MAX, LATENCY_RESET);
    cut_rise(LATENCY_RESET, 110);

    // masks in every group, then each double column disabled in turn, at
    // the latency that the rise left
    watchdog_ns = $realtime + 500000.0;
    mask_groups(110);
    enable_turns(110);
    chk.check_plans_done();
    chk.check_absent(ABSENT_MASKED, 1'b1);
    chk.check_absent(ABSENT_STORED, 1'b0);
    chk.check_absent(ABSENT_DISABLED, 1'b0);
    chk.check_absent(ABSENT_ENABLED, 1'b0);
  endtask

  // PLANNED EVENTS
  // A pulse of a planned crossing is expected or left out by the mask and
  // column enable in force when it rises and when its trigger is served.
  bit [511:0] rise_mask = '0;
  bit [3:0]   rise_enable = 4'b1111;
  bit [511:0] served_mask = '0;
  bit [3:0]   served_enable = 4'b1111;

  function automatic plan_rec new_plan(string name, int hit_edge, int latency);
    plan_rec plan = new();
    plan.name = name;
    plan.hit_edge = hit_edge;
    plan.latency = latency;
    return plan;
  endfunction

  task automatic plan_hit(plan_rec plan, int pixel, int crossings);
    int column = pixel / 128;
    hit(pixel, plan.hit_edge, crossings);
    if (rise_mask[pixel] || served_mask[pixel])
      plan.absent[pixel] = ABSENT_MASKED;
    else if (!rise_enable[column])
      plan.absent[pixel] = served_enable[column] ? ABSENT_ENABLED : ABSENT_DISABLED;
    else if (!served_enable[column])
      plan.absent[pixel] = ABSENT_STORED;
    else
      plan.length[pixel] = crossings;
  endtask

  task automatic trigger_plan(plan_rec plan, int trigger_edge);
    trigger_at(trigger_edge);
    chk.add_plan(trigger_edge, plan);
  endtask

  // Two masked pixels in every group of every double column, one on each
  // side, with the other side of each pair and the pairs above and below
  // hit in the same crossing. Side 1 of every masked side-0 pixel holds a
  // hit from two crossings earlier, so that it needs the pair's last slot.
  task automatic mask_groups(int latency);
    int first_row[4] = '{0, 2, 3, 1};   // keeps masked rows apart across groups
    bit [511:0] mask = '0;
    int masked[$];
    bit planned[int];
    plan_rec held;
    plan_rec plan;
    int h;
    for (int column = 0; column < COLUMNS; column++)
      for (int group = 0; group < GROUPS; group++) begin
        int row = 8 * group + first_row[(group + column) % 4];
        masked.push_back(pixel_of(column, row, 0));
        masked.push_back(pixel_of(column, row + 4, 1));
      end
    foreach (masked[i])
      mask[masked[i]] = 1'b1;
    configure(mask, latency, 4'b1111);
    rise_mask = mask;
    served_mask = mask;

    h = bx_edges + 5;
    held = new_plan("slots held beside masked pixels", h, latency);
    plan = new_plan("masked pixels and their neighbours", h + 2, latency);
    foreach (masked[i]) begin
      int column = masked[i] / 128;
      int row = (masked[i] % 128) / 2;
      if (masked[i] % 2 == 0)
        plan_hit(held, masked[i] + 1, 1);
      for (int r = row - 1; r <= row + 1; r++) begin
        if (r < 0 || r > 63)
          continue;
        for (int side = 0; side < 2; side++)
          if (!planned.exists(pixel_of(column, r, side))) begin
            planned[pixel_of(column, r, side)] = 1'b1;
            plan_hit(plan, pixel_of(column, r, side), 1 + (r + side) % 3);
          end
      end
    end
    trigger_plan(held, h + latency + 1);
    trigger_plan(plan, h + 2 + latency + 1);
    wait_edge(h + 2 + latency + 20);
  endtask

  // Each double column disabled in turn by a load and enabled again by the
  // next. A crossing before each load has hits on both sides of every
  // fourth row of every column, with its trigger served after the load,
  // and a crossing after the load takes the rows two further on. Pulses of
  // the column that the load enables again last past the load.
  task automatic enable_turns(int latency);
    for (int turn = 0; turn <= COLUMNS; turn++) begin
      bit [3:0] next;
      int x;
      plan_rec prior;
      plan_rec later;
      next = turn < COLUMNS ? ~(4'b0001 << turn) : 4'b1111;
      ring_shift_all(make_chain('0, latency, next));
      x = bx_edges + 5;
      prior = new_plan($sformatf("enable %b, served after the load of %b", rise_enable, next), x, latency);
      later = new_plan($sformatf("enable %b", next), x + 60, latency);

      served_mask = '0;
      served_enable = next;
      for (int column = 0; column < COLUMNS; column++)
        for (int row = turn % 4; row < 64; row += 4)
          for (int side = 0; side < 2; side++)
            if (!rise_enable[column] && next[column])
              plan_hit(prior, pixel_of(column, row, side), 55);
            else
              plan_hit(prior, pixel_of(column, row, side), 1 + (row + side + column) % 4);

      rise_mask = '0;
      rise_enable = next;
      for (int column = 0; column < COLUMNS; column++)
        for (int row = (turn + 2) % 4; row < 64; row += 4)
          for (int side = 0; side < 2; side++)
            plan_hit(later, pixel_of(column, row, side), 1 + (row + side + column) % 4);

      trigger_plan(prior, x + latency + 1);
      trigger_plan(later, x + 60 + latency + 1);
      ring_load_at(x + 10);
      wait_edge(x + 60 + latency + 20);
    end
    drain(1000.0);
  endtask

  // LATENCY CUT
  function automatic string cut_figures(real t0, real t1);
    chk.cut_tally(t0, t1);
    return $sformatf("%0d of %0d events flagged where the cut is sure, %0d of %0d where possible, %0d of %0d where ruled out; %0d hits delivered, %0d required",
                     chk.tally_flagged[YES], chk.tally_total[YES], chk.tally_flagged[MAYBE], chk.tally_total[MAYBE],
                     chk.tally_flagged[NO], chk.tally_total[NO], chk.tally_hits, chk.tally_required);
  endfunction

  // A fall with triggers from just before the load to well after it. Each
  // trigger has hits in the crossings that both latencies name, those of
  // the new one in columns 0 and 1 only, so that columns 2 and 3 carry no
  // hit that is still open while the events pass.
  task automatic cut_fall(int old_latency, int new_latency);
    int count = 22;
    int x;
    int first;
    int old_events = 0;
    int new_events = 0;
    real t0;
    ring_shift_all(make_chain('0, new_latency, 4'b1111));
    x = bx_edges + old_latency + 20;
    first = x - 6;
    for (int j = 0; j < count; j++) begin
      int trigger_edge = first + 3 * j;
      for (int column = 0; column < COLUMNS; column++) begin
        hit(pixel_of(column, j, 0), trigger_edge - old_latency - 1, 1);
        if (column < 2)
          hit(pixel_of(column, j, 1), trigger_edge - new_latency - 1, 1);
      end
      trigger_at(trigger_edge);
    end
    t0 = edge_at(first) - 1.0;
    ring_load_at(x);
    wait_edge(first + 3 * count + 10);
    drain(1000.0);

    $display("LATENCY CUT fall %0d to %0d: %s", old_latency, new_latency, cut_figures(t0, $realtime));
    foreach (chk.events[i])
      if (chk.events[i].t_capture >= t0) begin
        old_events += chk.events[i].latency == old_latency;
        new_events += chk.events[i].latency == new_latency;
      end
    $display("LATENCY CUT fall %0d to %0d: %0d events served at the old latency, %0d at the new",
             old_latency, new_latency, old_events, new_events);
    if (chk.tally_total[NO] != count || old_events == 0 || new_events == 0)
      chk.fail($sformatf("bench: fall case gave %0d events, %0d and %0d at each latency",
                         chk.tally_total[NO], old_events, new_events));
  endtask

  // A rise with triggers from the end of the load's handshake on, every
  // three crossings, each with one hit per column in the crossing that the
  // new latency names. The first ones have expired at the old latency.
  task automatic cut_rise(int old_latency, int new_latency);
    int count = 38;
    int x;
    int first;
    real t0;
    config_rec load;
    longint load_count;
    string flagged_span;
    ring_shift_all(make_chain('0, new_latency, 4'b1111));
    x = bx_edges + new_latency + 10;
    first = x + 40;
    for (int j = 0; j < count; j++) begin
      int trigger_edge = first + 3 * j;
      for (int column = 0; column < COLUMNS; column++)
        hit(pixel_of(column, j, (j + column) % 2), trigger_edge - new_latency - 1, 1);
      trigger_at(trigger_edge);
    end
    t0 = edge_at(first) - 1.0;
    ring_load_at(x);
    load = chk.configs[chk.configs.size() - 1];
    wait_edge(first + 3 * count + 10);
    drain(1000.0);

    $display("LATENCY CUT rise %0d to %0d: %s", old_latency, new_latency, cut_figures(t0, $realtime));
    load_count = chk.count_at(chk.epoch_at(load.t_min), load.t_min);
    if (chk.tally_flagged[NO] + chk.tally_flagged[MAYBE] + chk.tally_flagged[YES] == 0)
      flagged_span = "none flagged";
    else
      flagged_span = $sformatf("flagged from + %0d to + %0d", chk.tally_first_raw - load_count,
                               chk.tally_last_raw - load_count);
    $display("LATENCY CUT rise %0d to %0d: captures after the load's count %s, sure to + %0d, possible to + %0d",
             old_latency, new_latency, flagged_span, new_latency - old_latency - 4,
             chk.count_at(chk.epoch_at(load.t_min), load.t_max) - load_count + new_latency - old_latency - 2);
    if (chk.tally_total[YES] == 0 || chk.tally_total[NO] == 0
        || chk.tally_total[YES] + chk.tally_total[MAYBE] + chk.tally_total[NO] != count)
      chk.fail($sformatf("bench: rise case gave %0d events where the cut is sure, %0d possible and %0d ruled out, of %0d",
                         chk.tally_total[YES], chk.tally_total[MAYBE], chk.tally_total[NO], count));
  endtask

  // Count wrap, expiry, adjacent triggers on full slots, and trigger numbers
  // past 65,535.
  task automatic test_wrap();
    int h;
    watchdog_ns = 4.5e6;
    power_up();
    h = bx_edges + 220;
    wait_edge(h - 30);

    // full pairs read out by triggers on adjacent crossings
    for (int k = 0; k < 16; k++) begin
      int column = k % 4;
      int row = 4 * k;
      hit(pixel_of(column, row, 0), h + 30, 1);
      hit(pixel_of(column, row, 1), h + 31, 1);
      hit(pixel_of(column, row, 0), h + 32, 1);
      hit(pixel_of(column, row + 1, 0), h + 33, 1);
      hit(pixel_of(column, row + 1, 1), h + 33, 2);
    end
    for (int j = 30; j < 34; j++)
      trigger_at(h + j + LATENCY_RESET + 1);

    // untriggered hits expire and free their slots
    for (int k = 0; k < 8; k++) begin
      hit(pixel_of(k % 4, 2 + 8 * k, 0), h + 20 + k, 1);
      hit(pixel_of(k % 4, 2 + 8 * k, 1), h + 21 + k, 1);
      hit(pixel_of(k % 4, 2 + 8 * k, 0), h + 70 + k, 1);
      hit(pixel_of(k % 4, 2 + 8 * k, 1), h + 71 + k, 1);
      trigger_at(h + 70 + k + LATENCY_RESET + 1);
    end

    // rising edges early in a crossing carry the previous count
    for (int k = 0; k < 8; k++) begin
      real rise = edge_at(h + 60 + 2 * k) + 3.0;
      pulse(pixel_of(k % 4, 30 + k, 1), rise, rise + CROSSING_NS);
      trigger_at(h + 60 + 2 * k + LATENCY_RESET);
    end

    // a steady stream across the wrap
    for (int j = 0; j < 24; j++) begin
      hit_spread(h + 90 + 3 * j, 2, j);
      trigger_at(h + 90 + 3 * j + LATENCY_RESET + 1);
    end
    wait_edge(h + 200);

    // every pixel hit, untriggered, when the count returns to the last
    // trigger's timestamp; none may reach a later event
    hit_all(h + 90 + 3 * 23 + 256);
    hit_spread(h + 90 + 3 * 23 + 300, 3, 1);
    trigger_at(h + 90 + 3 * 23 + 300 + LATENCY_RESET + 1);
    wait_edge(h + 90 + 3 * 23 + 340);
    tot_sweep(bx_edges + 10);
    number_wrap(8);
    if (chk.number_wraps != 1)
      chk.fail($sformatf("wrap: trigger numbers passed 65,535 %0d times, once expected", chk.number_wraps));
  endtask

  // Triggers with nothing to match take eight core cycles each, so three
  // triggers in seven crossings are the closest that the service keeps up
  // with. None is refused, and every trigger takes the next number. The
  // last triggers before the wrap and the first after it match hits.
  task automatic number_wrap(int near);
    int next_number;
    int plain;
    int e;
    drain(1000.0);
    next_number = chk.events.size() == 0 ? 0 : (chk.events[chk.events.size() - 1].number + 1) % NUMBERS;
    plain = NUMBERS - near - next_number;
    e = bx_edges + 5;
    for (int j = 0; j < plain; j++) begin
      trigger_at(e);
      e += (j % 3 == 2) ? 3 : 2;
    end
    wait_edge(e - LATENCY_RESET - 10);
    for (int j = 0; j < 2 * near; j++) begin
      hit_spread(e + 3 * j - LATENCY_RESET - 1, 2, j);
      trigger_at(e + 3 * j);
    end
    wait_edge(e + 6 * near + 10);
    drain(1000.0);
    if (chk.events[chk.events.size() - 1].number != near - 1)
      chk.fail($sformatf("wrap: last event numbered %0d, %0d expected",
                         chk.events[chk.events.size() - 1].number, near - 1));
  endtask

  // Every pair with both sides stored in both slot orders, each slot of each
  // pair seeing every ToT from 1 to 15 once.
  task automatic tot_sweep(int start);
    int spacing = 120;
    for (int round = 0; round < TOT_MAX; round++) begin
      int h = start + spacing * round;
      wait_edge(h - 5);
      for (int pair = 0; pair < PIXELS / 2; pair++) begin
        int first = 1 + (pair + round) % TOT_MAX;
        int second = 1 + (pair + round + 7) % TOT_MAX;
        if (round % 2 == 0) begin
          hit(2 * pair, h, first);
          hit(2 * pair + 1, h, second);
        end else begin
          hit(2 * pair + 1, h, first);
          hit(2 * pair, h + 1, second);
        end
      end
      trigger_at(h + LATENCY_RESET + 1);
      if (round % 2 == 1)
        trigger_at(h + LATENCY_RESET + 2);
    end
    wait_edge(start + spacing * TOT_MAX);
  endtask

  // evt_ready_i toggling in every pattern of period two to four, first
  // from a filled output buffer, then with events arriving. Then the order
  // in which the merge serves the columns, behind a full output buffer.
  task automatic test_ready();
    int h;
    watchdog_ns = 250000.0;
    power_up();
    ready_hold(1'b0);
    h = bx_edges + 5;
    for (int j = 0; j < 12; j++) begin
      hit_block(h + 2 * j, j);
      trigger_at(h + 2 * j + LATENCY_RESET + 1);
    end
    wait_edge(h + 60);
    for (int period = 2; period <= 4; period++)
      for (int code = 1; code < (1 << period) - 1; code++) begin
        ready_pattern.delete();
        for (int k = 0; k < period; k++)
          ready_pattern.push_back(code[k]);
        ready_position = 0;
        h = bx_edges + 3;
        for (int j = 0; j < 5; j++) begin
          hit_block(h + 2 * j, code + j);
          trigger_at(h + 2 * j + LATENCY_RESET + 1);
        end
        wait_edge(h + LATENCY_RESET + 12);
        wait_quiet(300.0);
      end
    drain();

    // merge order with evt_ready_i high every other cycle, then always high
    merge_order('{5, 0, 7, 2,  0, 3, 0, 9,  1, 1, 1, 1}, '{1'b1, 1'b0});
    merge_order('{0, 0, 6, 0,  0, 0, 0, 0,  4, 8, 2, 3}, '{1'b1});
    if (chk.order_checked != 6)
      chk.fail($sformatf("ready: merge order checked on %0d events, 6 planned", chk.order_checked));
  endtask

  // counts[first + d] hits in column d, each on its own pixel
  task automatic hit_counts(int index, int counts[$], int first, int seed);
    for (int column = 0; column < COLUMNS; column++)
      for (int n = 0; n < counts[first + column]; n++)
        hit(pixel_of(column, (seed + 7 * n) % 64, (n + seed) % 2), index, 1);
  endtask

  // Five events of 256 hits (650 beats) fill the output buffer while
  // evt_ready_i is low, and the merge stops inside the fifth. The three
  // events behind them, with the given hits per column, are served and
  // queued whole in the columns before evt_ready_i follows the pattern.
  task automatic merge_order(int counts[$], bit pattern[$]);
    int h;
    int start;
    drain();
    start = chk.beats;
    chk.queued_beat = -1;
    ready_hold(1'b0);
    h = bx_edges + 5;
    for (int f = 0; f < 5; f++) begin
      hit_all(h + 25 * f, f % 2 == 0 ? 1 : 2);
      trigger_at(h + 25 * f + LATENCY_RESET + 1);
    end
    for (int k = 0; k < 3; k++) begin
      hit_counts(h + 150 + 3 * k, counts, 4 * k, 11 * k + 3);
      trigger_at(h + 150 + 3 * k + LATENCY_RESET + 1);
      chk.queued_edges[h + 150 + 3 * k + LATENCY_RESET + 1] = 1'b1;
    end
    wait_edge(h + 240);
    ready_pattern = pattern;
    ready_position = 0;
    wait_edge(h + 300);
    drain();

    // The merge runs at most six beats ahead of the output buffer (the
    // formatter's register, four items and a held word).
    if (chk.queued_beat < 0 || chk.queued_beat - start < OUT_BEATS + 6)
      chk.fail($sformatf("bench: %0d beats in front of the merge order events, %0d needed",
                         chk.queued_beat - start, OUT_BEATS + 6));
  endtask

  task automatic wait_quiet(real quiet_ns);
    real last_beat = $realtime;
    int seen = events_seen;
    while ($realtime - last_beat < quiet_ns) begin
      #(50.0);
      if (events_seen != seen || in_event || evt_valid) begin
        seen = events_seen;
        last_beat = $realtime;
      end
    end
  endtask

  // steady traffic: one trigger every spacing crossings with a few hits each
  task automatic traffic(int first_edge, int count, int spacing, int per_column, int latency = LATENCY_RESET);
    for (int j = 0; j < count; j++) begin
      int e = first_edge + spacing * j;
      wait_edge(e - 3);
      hit_spread(e, per_column, j * 5 + first_edge);
      trigger_at(e + latency + 1);
    end
  endtask

  // rst_core_n alone in mid-traffic, a ring load during it, and the reset
  // after a latency rise.
  task automatic test_reset_core();
    int h;
    watchdog_ns = 250000.0;
    power_up();
    fork
      traffic(bx_edges + 5, 40, 2, 8);
      begin
        wait_edge(bx_edges + 50);
        ready_hold(1'b0);
        wait_edge(bx_edges + 10);
        ready_pattern.delete();
        ready_pattern.push_back(1'b1);
        ready_pattern.push_back(1'b0);
        wait_edge(bx_edges + 3);
        reset_pulse(0, 500.0);
        access_after_core_reset();
      end
    join
    wait_edge(bx_edges + 40);

    // a load during the core reset is ignored, a second load takes effect
    ring_shift_all(make_chain('0, 45, 4'b1111));
    reset_fall(0);
    #(300.0);
    ring_load_now();
    #(600.0);
    reset_rise(0);
    #(400.0);
    traffic(bx_edges + 5, 4, 8, 2);
    wait_edge(bx_edges + 40);
    ring_load_now();
    traffic(bx_edges + 5, 4, 8, 2, 45);
    wait_edge(bx_edges + 70);
    drain(1000.0);

    cut_rise_core_reset(45, LATENCY_MAX);
  endtask

  // A rise, a few triggers past the cut, then the core reset, which brings
  // back the reset latency and restarts expiry. After it only the restart's
  // own record flags events, well inside the window that the rise had
  // opened. The triggers after the reset have hits in columns 0 and 1 only,
  // so that no hit is still open in columns 2 and 3 while they pass.
  task automatic cut_rise_core_reset(int old_latency, int new_latency);
    int x;
    int base;
    int count = 32;
    int former = 0;
    int former_flagged = 0;
    int former_clear = 0;
    real t0;
    real t1;
    config_rec load;
    longint cut_end;
    ring_shift_all(make_chain('0, new_latency, 4'b1111));
    x = bx_edges + new_latency - 30;
    for (int j = 0; j < 3; j++) begin
      for (int column = 0; column < COLUMNS; column++)
        hit(pixel_of(column, 40 + j, column % 2), x + 41 + 3 * j - new_latency - 1, 1);
      trigger_at(x + 41 + 3 * j);
    end
    base = x + 76;
    for (int j = 0; j < count; j++) begin
      int trigger_edge = base + 3 * j;
      if (trigger_edge - LATENCY_RESET - 1 >= base + 6)
        for (int column = 0; column < 2; column++)
          hit(pixel_of(column, j, (j + column) % 2), trigger_edge - LATENCY_RESET - 1, 1);
      trigger_at(trigger_edge);
    end
    t0 = edge_at(x + 41) - 1.0;
    ring_load_at(x);
    load = chk.configs[chk.configs.size() - 1];
    wait_edge(x + 54);
    reset_pulse(0, 500.0);
    t1 = $realtime;
    wait_edge(base + 3 * count + 10);
    drain(1000.0);

    $display("LATENCY CUT rise %0d to %0d before the core reset: %s", old_latency, new_latency, cut_figures(t0, t1));
    if (chk.tally_total[YES] != 3)
      chk.fail($sformatf("bench: %0d events sure to be cut before the core reset, 3 planned", chk.tally_total[YES]));
    $display("LATENCY CUT rise %0d to %0d after the core reset: %s", old_latency, new_latency,
             cut_figures(t1, $realtime));

    // events after the reset inside the window that the rise had opened
    cut_end = chk.count_at(chk.epoch_at(load.t_min), load.t_min) - 1 + new_latency - old_latency - 3;
    foreach (chk.events[i])
      if (chk.events[i].t_capture > t1 && chk.events[i].raw_abs <= cut_end) begin
        bit must_all;
        bit may_all;
        chk.restart_window(chk.events[i], must_all, may_all);
        former++;
        former_flagged += chk.events[i].cov == 4'hf;
        former_clear += !may_all;
      end
    $display("LATENCY CUT rise %0d to %0d after the core reset: %0d events inside the rise's window, %0d flagged, %0d past the restart's record",
             old_latency, new_latency, former, former_flagged, former_clear);
    if (former_clear == 0)
      chk.fail("bench: no event after the core reset lies past the restart's record and inside the rise's window");
  endtask

  // a trigger, a hit and a ready change in the first cycle after release
  task automatic access_after_core_reset();
    @(posedge clk_bx);
    #2.0;
    trig_plan[bx_edges] = 1'b1;
    trig = 1'b1;
    @(negedge clk_core);
    ready_hold(1'b1);
    hit_spread(bx_edges + 2, 2, 17);
    trigger_at(bx_edges + 2 + LATENCY_RESET + 1);
  endtask

  // rst_bx_n alone in mid-traffic, twice in quick succession, and a
  // latency rise copied during the flush.
  task automatic test_reset_bx();
    int h;
    watchdog_ns = 200000.0;
    power_up();

    // a backlog behind a long event, and untriggered hits whose counts the
    // restarted counter will repeat
    h = bx_edges + 5;
    hit_column(0, h);
    for (int j = 0; j < 10; j++)
      trigger_at(h + LATENCY_RESET + 1 + j);
    for (int k = 0; k < 8; k++)
      hit(pixel_of(1 + k % 3, 20 + k, 0), h + 10 + k, 1);
    wait_edge(h + LATENCY_RESET + 4);
    ready_hold(1'b0);
    wait_edge(h + LATENCY_RESET + 6);
    reset_pulse(1, 150.0);
    after_bx_reset(24, 60);

    // repeated counts: the old hits must not come back
    for (int j = 0; j < 12; j++) begin
      hit_spread(bx_edges + 3 + 3 * j, 2, j);
      trigger_at(bx_edges + 3 + 3 * j + LATENCY_RESET + 1);
    end
    wait_edge(bx_edges + 70);

    // twice in quick succession, in mid-traffic
    fork
      traffic(bx_edges + 5, 12, 2, 4);
      begin
        wait_edge(bx_edges + 5 + LATENCY_RESET + 1 + 14);
        reset_pulse(1, 100.0);
        #(150.0);
        reset_pulse(1, 100.0);
      end
    join
    after_bx_reset(24, 0);
    traffic(bx_edges + 5, 10, 3, 4);
    wait_edge(bx_edges + 40);
    drain(1000.0);

    cut_rise_in_flush(LATENCY_RESET, 60);
  endtask

  // A rise whose copy falls in a flush, with triggers from the release on.
  // Expiry restarts from the new latency, so the restart's record alone
  // flags events, and the crossings after the restart keep their hits.
  // The triggers span less than the guard from the first one's timestamp,
  // so that no overrun can be suspected behind the flagged events.
  task automatic cut_rise_in_flush(int old_latency, int new_latency);
    int release_edge;
    int count = 56;
    int record_must = 0;
    int record_may = 0;
    real t0;
    ring_shift_all(make_chain('0, new_latency, 4'b1111));
    reset_fall(1);
    #(300.0);
    ring_load_now();
    reset_rise(1);
    t0 = $realtime;
    release_edge = bx_edges;
    for (int j = 0; j < count; j++) begin
      int trigger_edge = release_edge + 10 + 3 * j;
      if (trigger_edge - new_latency - 1 >= release_edge + 12)
        for (int column = 0; column < COLUMNS; column++)
          hit(pixel_of(column, j, (j + column) % 2), trigger_edge - new_latency - 1, 1);
      trigger_at(trigger_edge);
    end
    wait_edge(release_edge + 10 + 3 * count + 10);
    drain(1000.0);

    $display("LATENCY CUT rise %0d to %0d in a flush: %s", old_latency, new_latency, cut_figures(t0, $realtime));
    foreach (chk.events[i])
      if (chk.events[i].t_capture >= t0) begin
        bit must_all;
        bit may_all;
        chk.restart_window(chk.events[i], must_all, may_all);
        record_must += must_all;
        record_may += may_all && !must_all;
      end
    $display("LATENCY CUT rise %0d to %0d in a flush: the restart's record must flag %0d events and may flag %0d",
             old_latency, new_latency, record_must, record_may);
    if (chk.tally_total[YES] + chk.tally_total[MAYBE] != 0 || record_must == 0
        || chk.tally_total[NO] - record_must - record_may < 10)
      chk.fail($sformatf("bench: flush case gave %0d events where the cut is possible, %0d and %0d the record must and may flag",
                         chk.tally_total[YES] + chk.tally_total[MAYBE], record_must, record_may));
  endtask

  // A trigger in the first cycle after the release, then sparse triggers,
  // so that the first event after the restart names its trigger alone.
  // evt_ready_i is held low for the first crossings to stretch the flush.
  task automatic after_bx_reset(int spacing, int hold_low);
    @(posedge clk_bx);
    #2.0;
    trig_plan[bx_edges] = 1'b1;
    trig = 1'b1;
    for (int j = 1; j <= 4; j++)
      trigger_at(bx_edges + spacing * j);
    wait_edge(bx_edges + hold_low);
    ready_hold(1'b1);
    wait_edge(bx_edges + 4 * spacing - hold_low + 2);
  endtask

  // rst_ring_n alone: the chain and the active configuration stay. Shifts
  // during a pending load.
  task automatic test_reset_ring();
    bit [511:0] mask = '0;
    int h;
    watchdog_ns = 400000.0;
    power_up();
    mask[pixel_of(1, 3, 0)] = 1'b1;
    mask[pixel_of(2, 60, 1)] = 1'b1;
    configure(mask, 33, 4'b1111);
    fork
      traffic(bx_edges + 5, 30, 3, 4, 33);
      begin
        wait_edge(bx_edges + 30);
        reset_pulse(2, 300.0);
        access_after_ring_reset();
      end
    join
    h = bx_edges + 5;
    for (int j = 0; j < 4; j++) begin
      hit(pixel_of(1, 3, 0), h + 2 * j, 1);
      hit(pixel_of(2, 60, 1), h + 2 * j, 1);
      hit(pixel_of(2, 61, 1), h + 2 * j, 1);
      trigger_at(h + 2 * j + 34);
    end
    wait_edge(bx_edges + 50);

    // shift the chain out through the east port after the reset, then a
    // load request in the first ring cycle after another reset
    ring_shift_all(make_chain('0, 24, 4'b1111));
    reset_pulse(2, 300.0);
    ring_load_now(10, 1'b1);
    traffic(bx_edges + 5, 6, 4, 2, 24);
    wait_edge(bx_edges + 40);
    ring_load_now();
    traffic(bx_edges + 5, 6, 4, 2, 24);
    wait_edge(bx_edges + 40);

    // Shifts at the request edge and the six edges after it are ignored.
    // The mask's top bits sit next to the latency field, so a chain that
    // moved would load another latency the second time, and shifting it out
    // shows every bit at ring_data_o.
    mask = '0;
    mask[511] = 1'b1;
    mask[509] = 1'b1;
    mask[pixel_of(0, 4, 1)] = 1'b1;
    ring_shift_all(make_chain(mask, 37, 4'b1101));
    ring_load_now(10, 1'b0, 7);
    traffic(bx_edges + 5, 6, 4, 2, 37);
    wait_edge(bx_edges + 50);
    ring_load_now();
    traffic(bx_edges + 5, 6, 4, 2, 37);
    wait_edge(bx_edges + 50);
    ring_shift_all(make_chain('0, LATENCY_RESET, 4'b1111));
    drain(1000.0);
  endtask

  // a shift and a load request in the first ring cycles after release
  task automatic access_after_ring_reset();
    @(posedge clk_ring);
    #5.0;
    ring_shift = 1'b1;
    ring_data = 1'b1;
    @(posedge clk_ring);
    #5.0;
    ring_shift = 1'b0;
    chain_known = '0;
    repeat (4) ring_idle_edge();
  endtask

  // resets at their minimum lengths, alone and together
  task automatic test_reset_min();
    watchdog_ns = 200000.0;
    power_up(400.0, 100.0, 300.0);
    after_bx_reset(24, 0);
    traffic(bx_edges + 5, 8, 3, 4);
    for (int domain = 0; domain < 4; domain++) begin
      fork
        traffic(bx_edges + 5, 10, 2, 4);
        begin
          wait_edge(bx_edges + 5 + LATENCY_RESET + 1 + 12);
          case (domain)
            0: reset_pulse(0, 400.0);
            1: reset_pulse(1, 100.0);
            2: reset_pulse(2, 300.0);
            default:
              fork
                reset_pulse(0, 400.0);
                reset_pulse(1, 100.0);
                reset_pulse(2, 300.0);
              join
          endcase
        end
      join
      if (domain == 1 || domain == 3)
        after_bx_reset(24, 0);
      traffic(bx_edges + 5, 6, 3, 4);
      wait_edge(bx_edges + 30);
    end
    drain(1000.0);
  endtask

  // a reset in each cycle of a trigger crossing and of a load handshake
  task automatic test_reset_xfer();
    int h;
    watchdog_ns = 400000.0;
    power_up();

    // trigger crossing against the core and crossing resets
    for (int domain = 0; domain < 2; domain++)
      for (int offset = 0; offset < 10; offset++) begin
        h = bx_edges + 25;
        hit_spread(h - LATENCY_RESET - 1, 2, offset);
        trigger_at(h);
        wait_edge(h);
        #(offset * core_period + 1.0);
        reset_pulse(domain, domain == 0 ? 400.0 : 100.0);
        if (domain == 1)
          after_bx_reset(24, 0);
        traffic(bx_edges + 3, 2, 3, 2);
        wait_edge(bx_edges + 30);
      end

    // load handshake against the core and ring resets
    ring_shift_all(make_chain('0, 40, 4'b1111));
    for (int domain = 0; domain < 3; domain += 2)
      for (int offset = 0; offset < 12; offset++) begin
        reset_pulse(0, 400.0);
        #(200.0);
        fork
          ring_load_now();
          begin
            @(posedge clk_ring);
            #(offset * RING_NS * 0.75 + 3.0);
            reset_pulse(domain, domain == 0 ? 400.0 : 300.0);
          end
        join
        #(500.0);
        h = bx_edges + 3;
        hit_spread(h, 1, offset);
        trigger_at(h + 20 + 1);
        trigger_at(h + 40 + 1);
        wait_edge(h + 60);
      end
    drain(1000.0);
  endtask

  // One hit per event, in every pair of columns, with nothing else in flight.
  task automatic test_latency();
    int edge_now;
    watchdog_ns = 60000.0;
    power_up();
    measure_latency = 1'b1;
    edge_now = bx_edges + 30;
    for (int a = 0; a < COLUMNS; a++)
      for (int b = 0; b < COLUMNS; b++) begin
        for (int k = 0; k < 2; k++) begin
          int column = k == 0 ? a : b;
          int row = (7 * (4 * a + b) + 13 * k) % 64;
          hit(pixel_of(column, row, (a + k) % 2), edge_now - LATENCY_RESET - 1, 1);
          trigger_at(edge_now);
          edge_now += 10;
        end
        wait_edge(edge_now - 25);
      end
    for (int n = 0; n < 4; n++) begin
      for (int column = 0; column < COLUMNS; column++)
        hit(pixel_of(column, 10 * n + column, n % 2), edge_now - LATENCY_RESET - 1, 2);
      trigger_at(edge_now);
      edge_now += 10;
    end
    wait_edge(edge_now);
    drain();
    if (latency_max < 0)
      chk.fail("latency: no hit beat was measured");
    else
      $display("FIGURE trigger_to_hit_cycles %0d", latency_max);

    // both empty stores are bypassed, so no event may take the long way
    if (latency_max > LATENCY_BOUND)
      chk.fail($sformatf("latency: %0d cycles to the first hit beat, bound %0d", latency_max, LATENCY_BOUND));
    else if (latency_max > LATENCY_PATH)
      chk.fail($sformatf("latency: %0d cycles to the first hit beat, the bypass path takes %0d",
                         latency_max, LATENCY_PATH));
    if (hits_seen != 2 * 16 + 16)
      chk.fail($sformatf("latency: %0d hits delivered, 48 sent", hits_seen));

    measure_latency = 1'b0;
    watchdog_ns = $realtime + 60000.0;
    long_column_turns();
  endtask

  // A long event in one double column with one hit in each of the others,
  // and three more triggers captured while it drains, for each column in
  // turn. A column takes the next trigger only once it has ended its own.
  task automatic long_column_turns();
    for (int column = 0; column < COLUMNS; column++) begin
      int h;
      plan_rec plans[4];
      h = bx_edges + 5;
      for (int j = 0; j < 4; j++) begin
        plans[j] = new_plan($sformatf("32 hits in column %0d, trigger %0d of 4", column, j + 1), h + j,
                            LATENCY_RESET);
        for (int d = 0; d < COLUMNS; d++)
          if (j == 0 && d == column)
            for (int row = 0; row < 64; row += 2)
              plan_hit(plans[j], pixel_of(d, row, (row / 2) % 2), 1 + row % 3);
          else if (j == 0)
            plan_hit(plans[j], pixel_of(d, 1, 0), 2);
          else
            for (int n = 0; n < 2; n++)
              plan_hit(plans[j], pixel_of(d, 8 * j + 2 * n + 1, (n + d) % 2), 1 + n);
        trigger_plan(plans[j], h + j + LATENCY_RESET + 1);
      end
      wait_edge(h + LATENCY_RESET + 30);
      drain(1000.0);

      // the later triggers must have waited in the FIFO behind the long event
      for (int j = 1; j < 4; j++)
        if (plans[0].event_index >= 0 && plans[j].event_index >= 0
            && chk.events[plans[j].event_index].t_capture > chk.events[plans[0].event_index].t_trailer)
          chk.fail($sformatf("bench: trigger %0d captured after column %0d's long event had ended", j + 1, column));
    end
    chk.check_plans_done();
  endtask

  // RUN

  initial begin
    chk = new(core_period, BX_PHASE);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    chk.test_name = test_name;
    chk.verbose = $test$plusargs("verbose");
    run_test(test_name);
    finished = 1'b1;
    chk.final_check($realtime - 1000.0);
    report();
    $finish;
  end

  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime + 1.0);
    chk.fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    report();
    $finish;
  end

  task automatic report();
    $display("events %0d, hits %0d, time %0.0f ns", events_seen, hits_seen, $realtime);
    if (chk.failures == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", chk.failures, test_name);
      $error("bench failed");
    end
  endtask

endmodule
