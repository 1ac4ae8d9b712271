`timescale 1ns/1ps

module dcb_column_tb;
  import dcb_tb_pkg::*;

  localparam real CORE_PHASE = 0.9;
  localparam real BX_PHASE = 3.1;
  localparam real RING_PHASE = 11.3;
  localparam real HIT_PHASE = 19.0;          // past the stamp window of its crossing
  localparam int  LATENCY = LATENCY_RESET;   // loaded unchanged, so no latency rule applies
  localparam int  TRIGGERS_PER_PHASE = 4;
  localparam int  TRIGGER_SPACING = 3;       // crossings
  localparam int  SETTLE_CROSSINGS = 50;
  localparam int  EVENT_TIMEOUT = 300;       // crossings after the last trigger
  localparam int  FAILURE_LIMIT = 40;

  // CLOCKS
  real  core_period = 7.272;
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

  // FAILURES
  string test_name = "";
  int    failures = 0;
  bit    finished = 1'b0;
  real   watchdog_ns = 250000.0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // CROSSING PLANS
  class crossing_plan;
    int       hit_edge;
    bit [3:0] enable;
    int       crossings[PIXELS];       // pulse length, 0 where no pulse was sent
    int       expected[COLUMNS];
    int       disabled_pulses;
  endclass

  crossing_plan trigger_plan[int];     // by the clk_bx edge that samples the trigger
  crossing_plan sent[$];               // in trigger order
  int  triggers_planned = 0;
  int  hits_expected = 0;
  bit [3:0] disabled_in_run = '0;

  // CROSSINGS AND TRIGGERS
  int bx_edges = 0;                    // index of the next clk_bx edge

  function automatic real edge_at(int index);
    return BX_PHASE + CROSSING_NS * real'(index);
  endfunction

  always @(posedge clk_bx) begin
    int index;
    index = bx_edges;
    if (trig === 1'b1) begin
      if (trigger_plan.exists(index))
        sent.push_back(trigger_plan[index]);
      else
        fail($sformatf("bench: trigger at edge %0d without a plan", index));
    end
    bx_edges = index + 1;
    #2.0;
    trig = trigger_plan.exists(index + 1);
  end

  task automatic wait_edge(int index);
    while (bx_edges <= index)
      @(posedge clk_bx);
    #1.0;
  endtask

  task automatic trigger_at(int index, crossing_plan plan);
    if (index <= bx_edges + 1)
      fail($sformatf("bench: trigger at edge %0d planned too late", index));
    trigger_plan[index] = plan;
    triggers_planned++;
  endtask

  // PIXELS
  task automatic pulse(int pixel, int index, int crossings);
    real rise;
    rise = edge_at(index) + HIT_PHASE;
    if (rise <= $realtime) begin
      fail($sformatf("bench: pulse on pixel %0d planned in the past", pixel));
      return;
    end
    fork
      begin
        #(rise - $realtime);
        disc[pixel] = 1'b1;
        #(crossings * CROSSING_NS);
        disc[pixel] = 1'b0;
      end
    join_none
  endtask

  // RESETS
  // The resets start released, so that every synchroniser holds a defined
  // level before the asserting edge arrives.
  task automatic power_up();
    #(4.0 * RING_NS);
    fork
      begin
        rst_core_n = 1'b0;
        #600.0;
        rst_core_n = 1'b1;
      end
      begin
        rst_bx_n = 1'b0;
        #200.0;
        rst_bx_n = 1'b1;
      end
      begin
        rst_ring_n = 1'b0;
        #400.0;
        rst_ring_n = 1'b1;
      end
    join
    #200.0;
  endtask

  // CONFIGURATION RING
  task automatic ring_edge();
    @(posedge clk_ring);
    #5.0;
  endtask

  // The first bit sent ends in c[523].
  task automatic configure(bit [3:0] enable);
    bit [CHAIN_BITS-1:0] chain;
    chain = {enable, 8'(LATENCY), 512'd0};
    ring_edge();
    for (int k = CHAIN_BITS - 1; k >= 0; k--) begin
      ring_data = chain[k];
      ring_shift = 1'b1;
      ring_edge();
    end
    ring_shift = 1'b0;
    ring_data = 1'b0;
    ring_edge();
    ring_load = 1'b1;
    ring_edge();
    ring_load = 1'b0;
    repeat (10) ring_edge();
  endtask

  // EVENT MONITOR
  bit       in_event = 1'b0;
  bit       offset_known = 1'b0;
  int       count_offset;              // counter value minus clk_bx edge index
  int       events_started = 0;
  int       events_done = 0;
  int       hits_seen = 0;
  int       disabled_checked[COLUMNS];
  crossing_plan current;
  int       event_number;
  int       event_ts;
  int       hits_in_event;
  int       column_hits[COLUMNS];
  int       last_key[COLUMNS];
  bit [PIXELS-1:0] seen;
  bit       padded;

  always @(posedge clk_core) begin
    if (evt_valid === 1'b1 && ready === 1'b1)
      take_beat(evt_data);
  end

  task automatic take_beat(bit [63:0] beat);
    case (beat[63:62])
      2'b11: header(beat);
      2'b10: hit_beat(beat);
      2'b01: trailer(beat);
      default: fail($sformatf("malformed beat %016h", beat));
    endcase
  endtask

  task automatic header(bit [63:0] beat);
    int expected_ts;
    if (in_event)
      fail($sformatf("header %016h inside an event", beat));
    in_event = 1'b1;
    event_number = int'(beat[61:46]);
    event_ts = int'(beat[45:38]);
    hits_in_event = 0;
    padded = 1'b0;
    seen = '0;
    foreach (column_hits[d]) begin
      column_hits[d] = 0;
      last_key[d] = -1;
    end

    if (events_started < sent.size()) begin
      current = sent[events_started];
    end else begin
      current = null;
      fail($sformatf("event %0d with no trigger sent for it", event_number));
    end
    if (event_number != events_started % NUMBERS)
      fail($sformatf("event %0d: trigger number %0d expected", event_number, events_started % NUMBERS));
    events_started++;

    // The counter's start after the crossing reset is learned from the first event.
    if (current != null) begin
      if (!offset_known) begin
        count_offset = event_ts - current.hit_edge;
        offset_known = 1'b1;
      end
      expected_ts = (current.hit_edge + count_offset) & 255;
      if (event_ts != expected_ts)
        fail($sformatf("event %0d: timestamp %0d, the hits' crossing gives %0d", event_number, event_ts, expected_ts));
    end
    if (beat[37:30] != 0)
      fail($sformatf("event %0d: %0d refused triggers", event_number, beat[37:30]));
    if (beat[29] || beat[28])
      fail($sformatf("event %0d: flags TR %b OV %b", event_number, beat[29], beat[28]));
    if (int'(beat[27:20]) != LATENCY)
      fail($sformatf("event %0d: latency %0d, %0d active", event_number, beat[27:20], LATENCY));
    if (beat[19:0] != 0)
      fail($sformatf("event %0d: header %016h has reserved bits set", event_number, beat));
  endtask

  task automatic hit_beat(bit [63:0] beat);
    if (!in_event) begin
      fail($sformatf("hit beat %016h outside an event", beat));
      return;
    end
    if (padded)
      fail($sformatf("event %0d: hit beat after a half-empty one", event_number));
    take_hit(beat[63:32]);
    if (beat[31:0] == 0)
      padded = 1'b1;
    else
      take_hit(beat[31:0]);
  endtask

  task automatic take_hit(bit [31:0] word);
    int column;
    int row;
    int side;
    int tot;
    int pixel;
    int length;
    int key;
    column = int'(word[29:28]);
    row = int'(word[27:22]);
    side = int'(word[21]);
    tot = int'(word[20:17]);
    pixel = pixel_of(column, row, side);
    key = 2 * row + side;
    hits_in_event++;
    hits_seen++;
    column_hits[column]++;
    if (word[31:30] != 2'b10 || word[8:0] != 0) begin
      fail($sformatf("event %0d: malformed hit %08h", event_number, word));
      return;
    end
    if (int'(word[16:9]) != event_ts)
      fail($sformatf("event %0d: hit column %0d row %0d side %0d with timestamp %0d", event_number,
                     column, row, side, word[16:9]));
    if (current == null)
      return;
    if (!current.enable[column]) begin
      fail($sformatf("event %0d: hit from disabled double column %0d row %0d side %0d ToT %0d",
                     event_number, column, row, side, tot));
      return;
    end
    length = current.crossings[pixel];
    if (length == 0)
      fail($sformatf("event %0d: hit column %0d row %0d side %0d was not sent in its crossing",
                     event_number, column, row, side));
    else if (seen[pixel])
      fail($sformatf("event %0d: hit column %0d row %0d side %0d delivered twice", event_number, column, row, side));
    else if (tot != length && tot != length - 1)
      fail($sformatf("event %0d: hit column %0d row %0d side %0d ToT %0d for a pulse of %0d crossings",
                     event_number, column, row, side, tot, length));
    seen[pixel] = 1'b1;

    // group 0 drains first, then by row and side
    if (key <= last_key[column])
      fail($sformatf("event %0d: hit column %0d row %0d side %0d after row %0d side %0d", event_number,
                     column, row, side, last_key[column] / 2, last_key[column] % 2));
    last_key[column] = key;
  endtask

  task automatic trailer(bit [63:0] beat);
    if (!in_event) begin
      fail($sformatf("trailer %016h outside an event", beat));
      return;
    end
    in_event = 1'b0;
    events_done++;
    if (int'(beat[61:46]) != event_number)
      fail($sformatf("event %0d: trailer carries trigger number %0d", event_number, beat[61:46]));
    if (int'(beat[45:36]) != hits_in_event)
      fail($sformatf("event %0d: trailer counts %0d hits, %0d delivered", event_number, beat[45:36], hits_in_event));
    if (beat[35:32] != 0)
      fail($sformatf("event %0d: queue overflow %b", event_number, beat[35:32]));
    if (beat[31:28] != 0)
      fail($sformatf("event %0d: cell overflow %b", event_number, beat[31:28]));
    if (beat[27:0] != 0)
      fail($sformatf("event %0d: trailer %016h has reserved bits set", event_number, beat));
    if (padded && hits_in_event % 2 == 0)
      fail($sformatf("event %0d: half-empty hit beat in an event of %0d hits", event_number, hits_in_event));
    if (current == null)
      return;

    // every pulse of an enabled column, none of a disabled one
    for (int pixel = 0; pixel < PIXELS; pixel++)
      if (current.crossings[pixel] > 0 && current.enable[pixel / 128] && !seen[pixel])
        fail($sformatf("event %0d: missing hit column %0d row %0d side %0d", event_number,
                       pixel / 128, (pixel % 128) / 2, pixel % 2));
    for (int d = 0; d < COLUMNS; d++) begin
      if (column_hits[d] != current.expected[d])
        fail($sformatf("event %0d: %0d hits from double column %0d, %0d expected", event_number,
                       column_hits[d], d, current.expected[d]));
      if (!current.enable[d] && current.disabled_pulses > 0 && column_hits[d] == 0)
        disabled_checked[d]++;
    end
  endtask

  // PHASES
  // Each trigger's crossing takes every fourth row of every double column,
  // both sides, so four triggers cover all eight groups of every column.
  task automatic run_phase(bit [3:0] enable, bit load);
    int first;
    int last_trigger;
    if (load)
      configure(enable);
    disabled_in_run |= ~enable;
    first = bx_edges + 10;

    for (int j = 0; j < TRIGGERS_PER_PHASE; j++) begin
      crossing_plan plan;
      plan = new();
      plan.hit_edge = first + TRIGGER_SPACING * j;
      plan.enable = enable;
      plan.disabled_pulses = 0;
      foreach (plan.expected[d])
        plan.expected[d] = 0;
      for (int column = 0; column < COLUMNS; column++)
        for (int row = j; row < 64; row += TRIGGERS_PER_PHASE)
          for (int side = 0; side < 2; side++) begin
            int pixel;
            int length;
            pixel = pixel_of(column, row, side);
            length = 1 + (row + side + column) % 4;
            plan.crossings[pixel] = length;
            pulse(pixel, plan.hit_edge, length);
            if (enable[column])
              plan.expected[column]++;
            else
              plan.disabled_pulses++;
          end
      foreach (plan.expected[d])
        hits_expected += plan.expected[d];
      last_trigger = plan.hit_edge + LATENCY + 1;
      trigger_at(last_trigger, plan);
    end

    wait_edge(last_trigger);
    while ((events_done < triggers_planned || in_event) && bx_edges < last_trigger + EVENT_TIMEOUT)
      @(posedge clk_bx);
    if (events_done != triggers_planned)
      fail($sformatf("enable %b: %0d events for %0d triggers", enable, events_done, triggers_planned));
    wait_edge(bx_edges + 10);
  endtask

  // TESTS
  task automatic run_test(string name);
    case (name)
      "enable_0_1": begin
        run_phase(4'b1111, 1'b0);
        run_phase(4'b1110, 1'b1);
        run_phase(4'b1101, 1'b1);
      end
      "enable_2_3": begin
        run_phase(4'b1011, 1'b1);
        run_phase(4'b0111, 1'b1);
        run_phase(4'b1111, 1'b1);
      end
      default:
        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_up();
    wait_edge(bx_edges + SETTLE_CROSSINGS);
    run_test(test_name);
    wait_edge(bx_edges + 40);
    final_check();
    finished = 1'b1;
    report();
    $finish;
  end

  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    report();
    $finish;
  end

  task automatic final_check();
    if (triggers_planned == 0)
      fail("no trigger was sent");
    if (sent.size() != triggers_planned)
      fail($sformatf("%0d triggers planned, %0d sent", triggers_planned, sent.size()));
    if (events_done != sent.size() || events_started != sent.size())
      fail($sformatf("%0d events begun and %0d ended for %0d triggers", events_started, events_done, sent.size()));
    if (in_event)
      fail("run ended inside an event");
    if (hits_seen != hits_expected)
      fail($sformatf("%0d hits delivered, %0d expected", hits_seen, hits_expected));
    for (int d = 0; d < COLUMNS; d++)
      if (disabled_in_run[d] && disabled_checked[d] != TRIGGERS_PER_PHASE)
        fail($sformatf("double column %0d disabled in %0d events, %0d expected", d, disabled_checked[d],
                       TRIGGERS_PER_PHASE));
  endtask

  task automatic report();
    $display("events %0d, triggers %0d, hits %0d, time %0.0f ns", events_done, sent.size(), hits_seen, $realtime);
    if (failures == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
      $error("bench failed");
    end
  endtask

endmodule
