// One double column of 64 pixel pairs with its hit queue.
module dcol #(
  parameter int HIT_SLOTS = 2       // 1 to 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [127:0] disc_i,
  input  logic [127:0] cfg_mask_i,
  input  logic         cfg_enable_i,
  input  logic [7:0]   bx_count_i,
  input  logic         bx_tick_i,
  input  logic [7:0]   exp_ts_i,
  input  logic         exp_step_i,
  input  logic         hit_block_i,
  input  logic         flush_i,
  input  logic         trig_valid_i,
  input  logic [7:0]   trig_ts_i,
  input  logic         trig_skip_i,
  output logic         trig_ready_o,
  output logic [37:0]  q_data_o,
  output logic [1:0]   q_valid_o,
  input  logic [1:0]   q_pop_i,
  output logic [9:0]   q_end_o,
  output logic         q_end_valid_o,
  input  logic         q_end_ready_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en_i,   // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out_o
);

  logic [7:0]      match_ts;
  logic            match_strobe;
  logic [7:0]      group_any;
  logic [7:0]      group_grant;
  logic [7:0]      group_valid;
  logic [7:0][7:0] group_data;
  logic [7:0]      group_overflow;
  logic            column_any;
  logic            word_valid;
  logic [18:0]     word;
  logic            queue_full;

  // CELL GROUPS

  for (genvar group = 0; group < 8; group++) begin : g_group
    dcol_group #(
      .HIT_SLOTS (HIT_SLOTS)
    ) u_group (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .test_mode    (test_mode_i),
      .disc         (disc_i[16*group +: 16]),
      .mask         (cfg_mask_i[16*group +: 16]),
      .enable       (cfg_enable_i),
      .bx_count     (bx_count_i),
      .bx_tick      (bx_tick_i),
      .exp_ts       (exp_ts_i),
      .exp_step     (exp_step_i),
      .block        (hit_block_i),
      .flush        (flush_i),
      .trig_ts      (match_ts),
      .match_strobe (match_strobe),
      .any          (group_any[group]),
      .grant        (group_grant[group]),
      .hit_valid    (group_valid[group]),
      .hit_data     (group_data[group]),
      .overflow     (group_overflow[group])
    );
  end

  // DRAIN PRIORITY

  dcol_arb u_arb (
    .request (group_any),
    .grant   (group_grant),
    .any     (column_any)
  );

  // COLUMN END

  dcol_end u_end (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode_i),
    .trig_valid     (trig_valid_i),
    .trig_ts        (trig_ts_i),
    .trig_skip      (trig_skip_i),
    .trig_ready     (trig_ready_o),
    .match_ts       (match_ts),
    .match_strobe   (match_strobe),
    .column_any     (column_any),
    .group_valid    (group_valid),
    .group_data     (group_data),
    .group_overflow (group_overflow),
    .bx_count       (bx_count_i),
    .bx_tick        (bx_tick_i),
    .exp_ts         (exp_ts_i),
    .exp_step       (exp_step_i),
    .hit_block      (hit_block_i),
    .word_valid     (word_valid),
    .word           (word),
    .queue_full     (queue_full),
    .end_entry      (q_end_o),
    .end_valid      (q_end_valid_o),
    .end_ready      (q_end_ready_i)
  );

  // HIT QUEUE

  dcol_queue u_queue (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode_i),
    .push      (word_valid),
    .word      (word),
    .full      (queue_full),
    .q_data    (q_data_o),
    .q_valid   (q_valid_o),
    .q_pop     (q_pop_i)
  );

  // SCAN

  // Chains are stitched in the layout, where the scan inputs and shift enable are connected.
  assign scan_out_o = '0;

endmodule
