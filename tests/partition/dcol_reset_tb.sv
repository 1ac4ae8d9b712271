`timescale 1ns/1ps

module dcol_reset_tb;

  localparam real CORE_PERIOD = 7.272;
  localparam real DRIVE_DELAY = 1.0;         // the top's flops, after the edge
  localparam real WATCHDOG_NS = 100000.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_UP_CYCLES = 6;
  localparam int SERVICE_RESET_EDGE = 3;     // the reset falls after this edge of the trigger in service
  localparam int END_EDGE = 6;               // the taking edge is edge 1
  localparam int READY_WAIT = 16;
  localparam int TICK_CYCLES = 4;
  localparam int LATENCY = 20;
  localparam string DEFAULT_CASES = "tests/cases/trigger_in_reset.txt";

  // CLOCK
  logic clk_core = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // DEVICE UNDER TEST
  logic         rst_core_n;
  logic [7:0]   bx_count = '0;
  logic         bx_tick = 1'b0;
  logic         trig_valid = 1'b0;
  logic [7:0]   trig_ts = '0;
  logic         trig_skip = 1'b0;
  logic         trig_ready;
  logic [37:0]  q_data;
  logic [1:0]   q_valid;
  logic [9:0]   q_end;
  logic         q_end_valid;
  logic [1:0]   scan_out;

  dcol dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .disc_i        ('0),
    .cfg_mask_i    ('0),
    .cfg_enable_i  (1'b1),
    .bx_count_i    (bx_count),
    .bx_tick_i     (bx_tick),
    .exp_ts_i      ('0),
    .exp_step_i    (1'b0),
    .hit_block_i   (1'b0),
    .flush_i       (1'b0),
    .trig_valid_i  (trig_valid),
    .trig_ts_i     (trig_ts),
    .trig_skip_i   (trig_skip),
    .trig_ready_o  (trig_ready),
    .q_data_o      (q_data),
    .q_valid_o     (q_valid),
    .q_pop_i       (2'b00),
    .q_end_o       (q_end),
    .q_end_valid_o (q_end_valid),
    .q_end_ready_i (1'b1),
    .scan_en_i     (1'b0),
    .test_mode_i   (1'b0),
    .scan_in_i     (2'b00),
    .scan_out_o    (scan_out)
  );

  // CASE STATE
  int offsets [$];
  string case_name = "power-on";
  int edge_number = 0;
  int reset_edge = 0;                        // cycle 0 starts at this edge
  int cases = 0;
  int failed_cases = 0;
  bit case_failed = 1'b0;
  logic ready;
  logic end_valid;
  logic [9:0] end_entry;

  function automatic bit check(bit condition, string message);
    if (!condition) begin
      $error("partition reset: case %s, cycle %0d: %s", case_name, edge_number - reset_edge, message);
      case_failed = 1'b1;
    end
    return condition;
  endfunction

  // CYCLES
  // Inputs change one nanosecond after the edge that starts a cycle, and
  // outputs are sampled in its middle.
  task automatic next_cycle();
    @(posedge clk_core);
    edge_number++;
    #(DRIVE_DELAY);
    trig_valid = 1'b0;
    trig_skip = 1'b0;
    bx_tick = edge_number % TICK_CYCLES == 0;
    if (bx_tick) begin
      bx_count++;
    end
  endtask

  // No hit is ever stored, so q_valid_o must stay low throughout.
  task automatic sample();
    @(negedge clk_core);
    ready = trig_ready;
    end_valid = q_end_valid;
    end_entry = q_end;
    void'(check(q_valid === 2'b00, $sformatf("q_valid_o is %b with no hit stored", q_valid)));
    void'(check(!$isunknown(ready), "trig_ready_o is unknown"));
    void'(check(!$isunknown(end_valid), "q_end_valid_o is unknown"));
  endtask

  task automatic offer(bit skip);
    trig_valid = 1'b1;
    trig_skip = skip;
    trig_ts = bx_count - LATENCY;
  endtask

  // Brings the column up without judging it, at power-on and after a failed
  // case, so that one failure does not spill into the next case.
  task automatic restart();
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < READY_WAIT; cycle++) begin
      next_cycle();
      @(negedge clk_core);
      if (trig_ready === 1'b1) begin
        return;
      end
    end
    $fatal(1, "partition reset: trig_ready_o still low %0d cycles after a restart", READY_WAIT);
  endtask

  task automatic idle(string where);
    for (int cycle = 0; cycle < RUN_UP_CYCLES; cycle++) begin
      next_cycle();
      sample();
      if (!check(ready === 1'b1, $sformatf("trig_ready_o is %b %s", ready, where))) return;
      if (!check(end_valid === 1'b0, $sformatf("end-of-event entry %h %s", end_entry, where))) return;
    end
  endtask

  // ONE TRIGGER
  // Offered in the current cycle, in which trig_ready_o is high, and followed
  // to its end-of-event entry and the next rise of ready.
  task automatic serve(input bit skip, input string order, output bit passed);
    int entries = 0;
    string name = $sformatf("%s trigger after the release (skip %0b)", order, skip);

    passed = 1'b0;
    offer(skip);
    for (int taken = 1; taken <= END_EDGE + READY_WAIT; taken++) begin
      next_cycle();
      sample();
      if (end_valid === 1'b1) begin
        entries++;
        if (!check(taken == END_EDGE && entries == 1,
            $sformatf("end-of-event entry at edge %0d of the %s, expected one at edge %0d", taken, name, END_EDGE))) return;
        if (!check(end_entry === 10'h000,
            $sformatf("end-of-event entry %h for the %s, expected count 0 and no overflow", end_entry, name))) return;
      end
      if (taken < END_EDGE) begin
        if (!check(ready === 1'b0, $sformatf("trig_ready_o is %b at edge %0d of the %s", ready, taken, name))) return;
      end else if (ready === 1'b1) begin
        passed = check(entries == 1,
          $sformatf("trig_ready_o rose at edge %0d of the %s without its end-of-event entry", taken, name));
        return;
      end
    end
    if (entries == 0) begin
      void'(check(1'b0, $sformatf("no end-of-event entry by edge %0d of the %s", END_EDGE + READY_WAIT, name)));
    end else begin
      void'(check(1'b0, $sformatf("trig_ready_o still low at edge %0d of the %s", END_EDGE + READY_WAIT, name)));
    end
  endtask

  // ONE CASE
  // A trigger offered at an offset into the reset, or none with a trigger
  // in service when the reset falls.
  task automatic case_body(int offset, bit skip_first, bit in_service);
    bit passed;
    string where;

    reset_edge = edge_number + RUN_UP_CYCLES + (in_service ? SERVICE_RESET_EDGE - 1 : 0) + 1;
    idle("while the column idles");
    if (case_failed) return;

    // TRIGGER IN SERVICE
    if (in_service) begin
      offer(1'b0);
      for (int taken = 1; taken < SERVICE_RESET_EDGE; taken++) begin
        next_cycle();
        sample();
        if (!check(ready === 1'b0, $sformatf("trig_ready_o is %b at edge %0d of the trigger in service", ready, taken))) return;
        if (!check(end_valid === 1'b0, $sformatf("end-of-event entry at edge %0d of the trigger in service", taken))) return;
      end
    end

    // CORE RESET
    for (int cycle = 0; cycle <= RESET_CYCLES; cycle++) begin
      next_cycle();
      if (cycle == 0) begin
        rst_core_n = 1'b0;
      end
      if (cycle == RESET_CYCLES) begin
        rst_core_n = 1'b1;
      end
      if (cycle == offset) begin
        offer(1'b0);
      end
      if (cycle < RESET_CYCLES) begin
        where = "in the core reset";
      end else begin
        where = "in the first cycle after the release";
      end
      sample();
      if (!check(ready === 1'b0, $sformatf("trig_ready_o is %b %s", ready, where))) return;
      if (!check(end_valid === 1'b0, $sformatf("end-of-event entry %h %s", end_entry, where))) return;
    end

    // AFTER THE RELEASE
    next_cycle();
    sample();
    if (!check(ready === 1'b1, $sformatf("trig_ready_o is %b after the first edge after the release", ready))) return;
    if (!check(end_valid === 1'b0, $sformatf("end-of-event entry %h after the first edge after the release", end_entry))) return;
    serve(skip_first, "first", passed);
    if (!passed) return;
    serve(!skip_first, "second", passed);
    if (!passed) return;

    // No late entry may follow the second trigger.
    idle("after the second trigger");
  endtask

  task automatic run_case(int offset, bit skip_first, bit in_service);
    case_name = in_service ? $sformatf("in service, skip %0b first", skip_first) :
      $sformatf("offset %0d, skip %0b first", offset, skip_first);
    case_failed = 1'b0;
    cases++;
    case_body(offset, skip_first, in_service);
    if (case_failed) begin
      failed_cases++;
      restart();
    end
  endtask

  // CASE FILE
  task automatic read_offsets(string path);
    int file;
    int offset;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "partition reset: cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d", offset) != 1 || offset < 0 || offset > RESET_CYCLES) begin
        $fatal(1, "partition reset: %s holds '%s', not an offset from 0 to %0d", path, line, RESET_CYCLES);
      end
      offsets.push_back(offset);
    end
    $fclose(file);
    if (offsets.size() == 0) begin
      $fatal(1, "partition reset: no offset in %s", path);
    end
  endtask

  // RUN
  initial begin
    string path;

    if (!$value$plusargs("cases=%s", path)) begin
      path = DEFAULT_CASES;
    end
    read_offsets(path);
    restart();

    foreach (offsets[index]) begin
      run_case(offsets[index], 1'b1, 1'b0);
      run_case(offsets[index], 1'b0, 1'b0);
    end
    run_case(-1, 1'b1, 1'b1);
    run_case(-1, 1'b0, 1'b1);

    if (failed_cases != 0) begin
      $fatal(1, "PARTITION RESET FAIL: %0d of %0d cases failed", failed_cases, cases);
    end
    $display("PARTITION RESET PASS: %0d cases", cases);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "partition reset: watchdog at %0.0f ns in case %s", $realtime, case_name);
  end

endmodule
