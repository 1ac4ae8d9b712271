// Ptarmigan-DCB top: four double columns and the shared trigger, event and ring logic.
module dcb (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_bx,
  input  logic         clk_ring,
  // The core reset is also sampled as data by its clk_bx and clk_ring synchronisers.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rst_bx_n,
  input  logic         rst_ring_n,

  // PIXELS
  input  logic [511:0] disc_i,

  // TRIGGER AND RING
  input  logic         trig_i,
  input  logic         ring_data_i,
  input  logic         ring_shift_i,
  input  logic         ring_load_i,
  output logic         ring_data_o,
  output logic         ring_shift_o,
  output logic         ring_load_o,

  // EVENT OUTPUT
  output logic [63:0]  evt_data_o,
  output logic         evt_valid_o,
  input  logic         evt_ready_i,

  // SCAN AND TEST
  input  logic         scan_en_i,
  input  logic         test_mode_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in_i,        // chains 8 to 10 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out_o
);

  // RESETS
  // The released resets also qualify logic in their own domain.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_rst_n;
  logic [3:0]       column_rst_n;
  logic             ring_rst_n;
  logic             bx_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             bx_count_rst_n;
  logic             bx_core_rst_n;
  logic             bx_core_run;
  logic             ring_core_run;

  // CROSSING COUNT
  logic [7:0]       bx_raw_count;
  logic [7:0]       bx_raw_gray;
  logic [7:0]       bx_count;
  logic             bx_tick;
  logic             bx_in_reset;

  // TRIGGERS
  logic             fifo_room;
  logic             fifo_write;
  logic [32:0]      fifo_entry;
  logic             fifo_not_empty;
  logic [32:0]      fifo_head;
  logic             fifo_read;
  logic             overrun;
  logic             flush_busy;
  logic             header_room;
  logic             header_write;
  logic [42:0]      header_data;

  // COLUMN CONTROL
  logic [3:0]       trig_ready;
  logic             trig_valid;
  logic [7:0]       trig_ts;
  logic             trig_skip;
  logic [7:0]       exp_ts;
  logic             exp_step;
  logic             hit_block;
  logic             flush;

  // COLUMN QUEUES
  logic [3:0][37:0] q_data;
  logic [3:0][1:0]  q_valid;
  logic [3:0][1:0]  q_pop;
  logic [3:0][9:0]  q_end;
  logic [3:0]       q_end_valid;
  logic [3:0]       q_end_ready;

  // EVENT PATH
  logic             item_valid;
  logic [42:0]      item;
  logic             item_read;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic             beat_ready;

  // CONFIGURATION
  logic [523:0]     chain;
  logic             load_request;
  logic             load_acknowledge;
  logic [3:0][127:0] cfg_mask;
  logic [3:0]       cfg_enable;
  logic [7:0]       cfg_latency;

  // SCAN
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]  column_scan_out;  // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS
  rst_sync u_rst_sync (
    .clk_core        (clk_core),
    .clk_bx          (clk_bx),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_bx_n        (rst_bx_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode_i     (test_mode_i),
    .core_rst_n      (core_rst_n),
    .column_rst_n    (column_rst_n),
    .ring_rst_n      (ring_rst_n),
    .bx_rst_n        (bx_rst_n),
    .bx_count_rst_n  (bx_count_rst_n),
    .bx_core_rst_n   (bx_core_rst_n),
    .bx_core_run     (bx_core_run),
    .ring_core_run   (ring_core_run)
  );

  // CROSSING COUNT
  bx_counter u_bx_counter (
    .clk_bx     (clk_bx),
    .rst_n      (bx_count_rst_n),
    .count      (bx_raw_count),
    .count_gray (bx_raw_gray)
  );

  bx_track u_bx_track (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .count_gray  (bx_raw_gray),
    .bx_rst_n    (bx_rst_n),
    .bx_count    (bx_count),
    .bx_tick     (bx_tick),
    .bx_in_reset (bx_in_reset)
  );

  // TRIGGER CAPTURE AND FIFO
  trig_capture u_trig_capture (
    .clk_bx        (clk_bx),
    .bx_rst_n      (bx_rst_n),
    .bx_core_rst_n (bx_core_rst_n),
    .bx_core_run   (bx_core_run),
    .trig_i        (trig_i),
    .count         (bx_raw_count),
    .overrun       (overrun),
    .flush_busy    (flush_busy),
    .fifo_room     (fifo_room),
    .fifo_write    (fifo_write),
    .fifo_entry    (fifo_entry)
  );

  trig_fifo #(
    .WIDTH (33)
  ) u_trig_fifo (
    .clk_bx     (clk_bx),
    .bx_rst_n   (bx_core_rst_n),
    .write      (fifo_write),
    .write_data (fifo_entry),
    .room       (fifo_room),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .read       (fifo_read),
    .not_empty  (fifo_not_empty),
    .head       (fifo_head)
  );

  // TRIGGER CONTROL
  trig_ctrl u_trig_ctrl (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .fifo_not_empty (fifo_not_empty),
    .fifo_head      (fifo_head),
    .fifo_read      (fifo_read),
    .bx_count       (bx_count),
    .bx_tick        (bx_tick),
    .bx_in_reset    (bx_in_reset),
    .cfg_latency    (cfg_latency),
    .trig_ready     (trig_ready),
    .trig_valid     (trig_valid),
    .trig_ts        (trig_ts),
    .trig_skip      (trig_skip),
    .exp_ts         (exp_ts),
    .exp_step       (exp_step),
    .hit_block      (hit_block),
    .flush          (flush),
    .header_room    (header_room),
    .header_write   (header_write),
    .header_data    (header_data),
    .overrun        (overrun),
    .flush_busy     (flush_busy)
  );

  // DOUBLE COLUMNS
  dcol u_dcol0 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[0]),
    .disc_i        (disc_i[127:0]),
    .cfg_mask_i    (cfg_mask[0]),
    .cfg_enable_i  (cfg_enable[0]),
    .bx_count_i    (bx_count),
    .bx_tick_i     (bx_tick),
    .exp_ts_i      (exp_ts),
    .exp_step_i    (exp_step),
    .hit_block_i   (hit_block),
    .flush_i       (flush),
    .trig_valid_i  (trig_valid),
    .trig_ts_i     (trig_ts),
    .trig_skip_i   (trig_skip),
    .trig_ready_o  (trig_ready[0]),
    .q_data_o      (q_data[0]),
    .q_valid_o     (q_valid[0]),
    .q_pop_i       (q_pop[0]),
    .q_end_o       (q_end[0]),
    .q_end_valid_o (q_end_valid[0]),
    .q_end_ready_i (q_end_ready[0]),
    .scan_en_i     (scan_en_i),
    .test_mode_i   (test_mode_i),
    .scan_in_i     (scan_in_i[1:0]),
    .scan_out_o    (column_scan_out[0])
  );

  dcol u_dcol1 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[1]),
    .disc_i        (disc_i[255:128]),
    .cfg_mask_i    (cfg_mask[1]),
    .cfg_enable_i  (cfg_enable[1]),
    .bx_count_i    (bx_count),
    .bx_tick_i     (bx_tick),
    .exp_ts_i      (exp_ts),
    .exp_step_i    (exp_step),
    .hit_block_i   (hit_block),
    .flush_i       (flush),
    .trig_valid_i  (trig_valid),
    .trig_ts_i     (trig_ts),
    .trig_skip_i   (trig_skip),
    .trig_ready_o  (trig_ready[1]),
    .q_data_o      (q_data[1]),
    .q_valid_o     (q_valid[1]),
    .q_pop_i       (q_pop[1]),
    .q_end_o       (q_end[1]),
    .q_end_valid_o (q_end_valid[1]),
    .q_end_ready_i (q_end_ready[1]),
    .scan_en_i     (scan_en_i),
    .test_mode_i   (test_mode_i),
    .scan_in_i     (scan_in_i[3:2]),
    .scan_out_o    (column_scan_out[1])
  );

  dcol u_dcol2 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[2]),
    .disc_i        (disc_i[383:256]),
    .cfg_mask_i    (cfg_mask[2]),
    .cfg_enable_i  (cfg_enable[2]),
    .bx_count_i    (bx_count),
    .bx_tick_i     (bx_tick),
    .exp_ts_i      (exp_ts),
    .exp_step_i    (exp_step),
    .hit_block_i   (hit_block),
    .flush_i       (flush),
    .trig_valid_i  (trig_valid),
    .trig_ts_i     (trig_ts),
    .trig_skip_i   (trig_skip),
    .trig_ready_o  (trig_ready[2]),
    .q_data_o      (q_data[2]),
    .q_valid_o     (q_valid[2]),
    .q_pop_i       (q_pop[2]),
    .q_end_o       (q_end[2]),
    .q_end_valid_o (q_end_valid[2]),
    .q_end_ready_i (q_end_ready[2]),
    .scan_en_i     (scan_en_i),
    .test_mode_i   (test_mode_i),
    .scan_in_i     (scan_in_i[5:4]),
    .scan_out_o    (column_scan_out[2])
  );

  dcol u_dcol3 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[3]),
    .disc_i        (disc_i[511:384]),
    .cfg_mask_i    (cfg_mask[3]),
    .cfg_enable_i  (cfg_enable[3]),
    .bx_count_i    (bx_count),
    .bx_tick_i     (bx_tick),
    .exp_ts_i      (exp_ts),
    .exp_step_i    (exp_step),
    .hit_block_i   (hit_block),
    .flush_i       (flush),
    .trig_valid_i  (trig_valid),
    .trig_ts_i     (trig_ts),
    .trig_skip_i   (trig_skip),
    .trig_ready_o  (trig_ready[3]),
    .q_data_o      (q_data[3]),
    .q_valid_o     (q_valid[3]),
    .q_pop_i       (q_pop[3]),
    .q_end_o       (q_end[3]),
    .q_end_valid_o (q_end_valid[3]),
    .q_end_ready_i (q_end_ready[3]),
    .scan_en_i     (scan_en_i),
    .test_mode_i   (test_mode_i),
    .scan_in_i     (scan_in_i[7:6]),
    .scan_out_o    (column_scan_out[3])
  );

  // MERGE, FORMAT AND OUTPUT
  evt_merge u_evt_merge (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .q_data      (q_data),
    .q_valid     (q_valid),
    .q_pop       (q_pop),
    .q_end       (q_end),
    .q_end_valid (q_end_valid),
    .q_end_ready (q_end_ready),
    .item_valid  (item_valid),
    .item        (item),
    .item_read   (item_read)
  );

  evt_format u_evt_format (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .header_write (header_write),
    .header_data  (header_data),
    .header_room  (header_room),
    .item_valid   (item_valid),
    .item         (item),
    .item_read    (item_read),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready)
  );

  out_buf u_out_buf (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .in_valid    (beat_valid),
    .in_data     (beat_data),
    .in_ready    (beat_ready),
    .evt_valid_o (evt_valid_o),
    .evt_data_o  (evt_data_o),
    .evt_ready_i (evt_ready_i)
  );

  // CONFIGURATION RING
  cfg_ring u_cfg_ring (
    .clk_ring         (clk_ring),
    .rst_n            (ring_rst_n),
    .core_run         (ring_core_run),
    .ring_data_i      (ring_data_i),
    .ring_shift_i     (ring_shift_i),
    .ring_load_i      (ring_load_i),
    .ring_data_o      (ring_data_o),
    .ring_shift_o     (ring_shift_o),
    .ring_load_o      (ring_load_o),
    .chain            (chain),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge)
  );

  cfg_active u_cfg_active (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .test_mode_i      (test_mode_i),
    .chain            (chain),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge),
    .mask             (cfg_mask),
    .enable           (cfg_enable),
    .latency          (cfg_latency)
  );

  // SCAN
  // The chains are stitched after placement and replace these ties.
  assign scan_out_o = '0;

endmodule
