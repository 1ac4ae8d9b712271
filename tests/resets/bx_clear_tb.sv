`timescale 1ns/1ps

module bx_clear_tb;

  localparam real CORE_PERIOD = 7.272;
  localparam real BX_PERIOD = 25.0;
  localparam real RING_PERIOD = 100.0;
  localparam real CORE_RESET = 400.0;        // minimum low times
  localparam real BX_RESET = 100.0;
  localparam real RING_RESET = 300.0;
  localparam real HIT_DELAY = 19.0;          // past the stamp window of its crossing
  localparam real SAMPLE_DELAY = 1.0;        // after a clk_bx edge
  localparam real WATCHDOG_NS = 200000.0;
  localparam int RESETS = 10;
  localparam int BYPASS_RESETS = 4;
  localparam int BURST_PERIOD = 7;           // crossings
  localparam int BURST_TRIGGERS = 3;
  localparam int COLUMNS = 4;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_bx = 1'b0;
  logic clk_ring = 1'b0;

  always begin
    #(CORE_PERIOD / 2.0);
    clk_core = ~clk_core;
  end

  initial begin
    #3.0;
    forever begin
      clk_bx = 1'b1;
      #(BX_PERIOD / 2.0);
      clk_bx = 1'b0;
      #(BX_PERIOD / 2.0);
    end
  end

  initial begin
    #11.0;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic         rst_core_n = 1'b1;
  logic         rst_bx_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [511:0] disc = '0;
  logic         trig = 1'b0;
  logic         test_mode = 1'b0;
  logic         ring_data_o;
  logic         ring_shift_o;
  logic         ring_load_o;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic [10:0]  scan_out;

  dcb dut (
    .clk_core     (clk_core),
    .clk_bx       (clk_bx),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_bx_n     (rst_bx_n),
    .rst_ring_n   (rst_ring_n),
    .disc_i       (disc),
    .trig_i       (trig),
    .ring_data_i  (1'b0),
    .ring_shift_i (1'b0),
    .ring_load_i  (1'b0),
    .ring_data_o  (ring_data_o),
    .ring_shift_o (ring_shift_o),
    .ring_load_o  (ring_load_o),
    .evt_data_o   (evt_data),
    .evt_valid_o  (evt_valid),
    .evt_ready_i  (1'b1),
    .scan_en_i    (1'b0),
    .test_mode_i  (test_mode),
    .scan_in_i    (11'd0),
    .scan_out_o   (scan_out)
  );

  // PROBES
  // The flag is the crossing-domain state that the core's synchroniser takes.
  logic       flag;
  logic       count_rst_n;
  logic [7:0] count;
  logic [7:0] count_gray;

  assign flag = dut.u_bx_track.bx_rst_n;
  assign count_rst_n = dut.u_bx_counter.rst_n;
  assign count = dut.u_bx_counter.count;
  assign count_gray = dut.u_bx_counter.count_gray;

  function automatic logic [7:0] gray_of(logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  // CHECKS
  int failures = 0;
  int reset_number = 0;
  bit armed = 1'b0;                          // functional mode, past the power-up reset

  function automatic void check(bit condition, string message);
    if (!condition) begin
      $error("bx clear: reset %0d, %0.3f ns: %s", reset_number, $realtime, message);
      failures++;
    end
  endfunction

  // EDGE ORDER
  // With test_mode_i low the flag and the counter move only at clk_bx edges,
  // so each edge is judged from the values sampled just after the one before.
  int edge_number = 0;
  int fall_edge = -10;
  int rise_edge = -10;
  int falls = 0;
  int rises = 0;
  logic       flag_was;
  logic       count_rst_was;
  logic [7:0] count_was;

  always @(posedge clk_bx) begin
    #(SAMPLE_DELAY);
    edge_number++;
    if (armed) begin
      if (flag_was === 1'b1 && flag === 1'b0) begin
        falls++;
        fall_edge = edge_number;
        check(count === count_was + 8'd1 && count_gray === gray_of(count),
          $sformatf("counter cleared at the clk_bx edge at which the flag fell (count %0d, then %0d)", count_was, count));
      end else if (edge_number == fall_edge + 1) begin
        check(count === 8'd0 && count_gray === 8'd0 && count_rst_n === 1'b0,
          $sformatf("counter not cleared at the edge after the flag fell (count %0d, gray %h)", count, count_gray));
      end else if (flag_was === 1'b0 && flag === 1'b1) begin
        // at the release the flag rises first
        rises++;
        rise_edge = edge_number;
        check(count_rst_n === 1'b0 && count === 8'd0,
          $sformatf("counter out of reset at or before the edge at which the flag rose (count %0d)", count));
      end else if (edge_number == rise_edge + 1) begin
        check(count_rst_n === 1'b1 && count === 8'd0 && count_gray === 8'd0,
          $sformatf("counter reset %b and count %0d at the edge after the flag rose, not just released", count_rst_n,
                    count));
      end else if (flag === 1'b0) begin
        check(count_rst_n === 1'b0 && count === 8'd0 && count_gray === 8'd0,
          $sformatf("counter at %0d while the flag is low", count));
      end else begin
        check(flag === 1'b1 && count_rst_n === 1'b1 && count_rst_was === 1'b1,
          $sformatf("flag %b and counter reset %b outside a crossing reset", flag, count_rst_n));
        check(count === count_was + 8'd1 && count_gray === gray_of(count),
          $sformatf("counter went from %0d to %0d (gray %h)", count_was, count, count_gray));
      end
    end
    flag_was = flag;
    count_rst_was = count_rst_n;
    count_was = count;
  end

  // TRAFFIC
  // Four pixels rise in every crossing, one per double column, and bursts of
  // triggers keep some waiting in the FIFO when a crossing reset falls.
  bit traffic_on = 1'b0;
  int events = 0;
  int flushed = 0;

  task automatic pulse(int pixel);
    fork
      begin
        #(HIT_DELAY);
        disc[pixel] = 1'b1;
        #(2.0 * BX_PERIOD);
        disc[pixel] = 1'b0;
      end
    join_none
  endtask

  always @(posedge clk_bx) begin
    int crossing;
    crossing = edge_number;
    if (traffic_on)
      for (int column = 0; column < COLUMNS; column++)
        pulse(128 * column + (37 * crossing + 11 * column) % 128);
    #2.0;
    trig = traffic_on && crossing % BURST_PERIOD < BURST_TRIGGERS;
  end

  always @(posedge clk_core) begin
    if (evt_valid === 1'b1 && evt_data[63:62] == 2'b01)
      events++;
    if (evt_valid === 1'b1 && evt_data[63:62] == 2'b11 && evt_data[29])
      flushed++;
  end

  // RESETS
  task automatic crossings(int number);
    repeat (number) @(posedge clk_bx);
  endtask

  // A random time inside the next crossing
  task automatic random_phase();
    @(posedge clk_bx);
    #($urandom_range(0, 24999) / 1000.0);
  endtask

  task automatic power_up();
    #5.0;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(BX_RESET) rst_bx_n = 1'b1;
      #(RING_RESET) rst_ring_n = 1'b1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    crossings(8);
  endtask

  // Crossing resets of 100 to 400 ns in traffic, each at a random phase
  task automatic functional_resets();
    armed = 1'b1;
    traffic_on = 1'b1;
    crossings(40);
    for (int k = 1; k <= RESETS; k++) begin
      crossings($urandom_range(20, 60));
      random_phase();
      reset_number = k;
      rst_bx_n = 1'b0;
      #(BX_RESET + $urandom_range(0, 300000) / 1000.0);
      rst_bx_n = 1'b1;
      crossings(8);
    end
    crossings(40);
    traffic_on = 1'b0;
    crossings(100);
    armed = 1'b0;
    check(falls == RESETS && rises == RESETS,
      $sformatf("%0d flag falls and %0d rises for %0d resets", falls, rises, RESETS));
  endtask

  // TEST MODE
  // test_mode_i changes only while every reset pin has been low for its
  // minimum time. The counter then clears as rst_bx_n falls, without an
  // edge, and counts again from the first edge after it rises.
  task automatic bypass_resets();
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_ring_n = 1'b0;
    #(CORE_RESET + RING_PERIOD);
    test_mode = 1'b1;
    #(RING_PERIOD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_bx_n = 1'b1;
    crossings(8);
    for (int k = 1; k <= BYPASS_RESETS; k++) begin
      reset_number = RESETS + k;
      crossings($urandom_range(5, 20));
      random_phase();
      check(count_rst_n === 1'b1 && count !== 8'd0,
        $sformatf("counter reset %b and count %0d before rst_bx_n falls in test mode", count_rst_n, count));
      rst_bx_n = 1'b0;
      #0.1;
      check(flag === 1'b0 && count_rst_n === 1'b0 && count === 8'd0 && count_gray === 8'd0,
        $sformatf("flag %b, counter reset %b and count %0d just after rst_bx_n fell in test mode", flag, count_rst_n,
                  count));
      #(BX_RESET + $urandom_range(0, 100000) / 1000.0);
      check(count === 8'd0, $sformatf("counter at %0d while rst_bx_n is low in test mode", count));

      // released clear of an edge, so that the next edge is the first it counts
      @(posedge clk_bx);
      #(1.0 + $urandom_range(0, 22000) / 1000.0);
      rst_bx_n = 1'b1;
      #0.1;
      check(flag === 1'b1 && count_rst_n === 1'b1 && count === 8'd0,
        $sformatf("flag %b, counter reset %b and count %0d just after rst_bx_n rose in test mode", flag, count_rst_n,
                  count));
      @(posedge clk_bx);
      #(SAMPLE_DELAY);
      check(count === 8'd1, $sformatf("counter at %0d after the first edge in test mode", count));
    end
  endtask

  // RUN
  initial begin
    power_up();
    functional_resets();
    check(events > 0, "no event came out in the traffic");
    bypass_resets();
    if (failures != 0)
      $fatal(1, "BX CLEAR ORDER FAIL: %0d failures", failures);
    $display("BX CLEAR ORDER PASS: %0d crossing resets in traffic (%0d events, %0d flagged TR), %0d in test mode",
             RESETS, events, flushed, BYPASS_RESETS);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "bx clear: watchdog at %0.0f ns in reset %0d", $realtime, reset_number);
  end

endmodule
