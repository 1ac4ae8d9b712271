// Miter of release 1.3.1's dcol_end against the current one, every output and register compared.
module enable_end_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            test_mode,
  input logic            trig_valid,
  input logic [7:0]      trig_ts,
  input logic            trig_skip,
  input logic            column_any,
  input logic [7:0]      group_valid,
  input logic [7:0][7:0] group_data,
  input logic [7:0]      group_overflow,
  input logic [7:0]      bx_count,
  input logic            bx_tick,
  input logic [7:0]      exp_ts,
  input logic            exp_step,
  input logic            queue_full,
  input logic            end_ready
);

  // TWO COPIES

  logic        trig_ready_released, trig_ready_current;
  logic [7:0]  match_ts_released, match_ts_current;
  logic        match_strobe_released, match_strobe_current;
  logic        word_valid_released, word_valid_current;
  logic [18:0] word_released, word_current;
  logic [9:0]  end_entry_released, end_entry_current;
  logic        end_valid_released, end_valid_current;

  dcol_end_released u_released (
    .clk, .rst_n, .test_mode, .trig_valid, .trig_ts, .trig_skip, .column_any, .group_valid,
    .group_data, .group_overflow, .bx_count, .exp_ts, .exp_step, .queue_full, .end_ready,
    .trig_ready   (trig_ready_released),
    .match_ts     (match_ts_released),
    .match_strobe (match_strobe_released),
    .word_valid   (word_valid_released),
    .word         (word_released),
    .end_entry    (end_entry_released),
    .end_valid    (end_valid_released)
  );

  // The record's hold through an overrun came after release 1.3.1, so the block stays low here.
  dcol_end u_current (
    .clk, .rst_n, .test_mode, .trig_valid, .trig_ts, .trig_skip, .column_any, .group_valid,
    .group_data, .group_overflow, .bx_count, .bx_tick, .exp_ts, .exp_step, .queue_full, .end_ready,
    .hit_block    (1'b0),
    .trig_ready   (trig_ready_current),
    .match_ts     (match_ts_current),
    .match_strobe (match_strobe_current),
    .word_valid   (word_valid_current),
    .word         (word_current),
    .end_entry    (end_entry_current),
    .end_valid    (end_valid_current)
  );

  // INPUTS

`ifdef FROM_RESET
  start_in_reset u_start (.clk, .rst_n);
`endif

  // The top's tick, proved at the column end's pins by the drive tasks.
`ifndef FREE_INPUTS
  count_relation #(.ASSUME (1'b1)) u_count (.clk, .rst_n, .bx_count, .bx_tick);
`endif

  // OUTPUTS

  always_comb begin
    trig_ready_equal:   assert (trig_ready_current == trig_ready_released);
    match_ts_equal:     assert (match_ts_current == match_ts_released);
    match_strobe_equal: assert (match_strobe_current == match_strobe_released);
    word_valid_equal:   assert (word_valid_current == word_valid_released);
    word_equal:         assert (word_current == word_released);
    end_entry_equal:    assert (end_entry_current == end_entry_released);
    end_valid_equal:    assert (end_valid_current == end_valid_released);
  end

  // REGISTERS

  always_comb begin
    released_equal:       assert (u_current.released == u_released.released);
    settle_equal:         assert (u_current.settle == u_released.settle);
    column_any_q_equal:   assert (u_current.column_any_q == u_released.column_any_q);
    draining_equal:       assert (u_current.draining == u_released.draining);
    closing_equal:        assert (u_current.closing == u_released.closing);
    word_count_equal:     assert (u_current.word_count == u_released.word_count);
    queue_overflow_equal: assert (u_current.queue_overflow == u_released.queue_overflow);
    lost_equal:           assert (u_current.lost == u_released.lost);
    bx_delay_equal:       assert (u_current.bx_delay == u_released.bx_delay);
    bx_stamp_equal:       assert (u_current.bx_stamp == u_released.bx_stamp);
    lost_ts_equal:        assert (u_current.lost_ts == u_released.lost_ts);
    status_valid_equal:   assert (u_current.status_valid == u_released.status_valid);
    status_entry_equal:   assert (u_current.status_entry == u_released.status_entry);
  end

  // LEMMAS

  // The block is held low, so its delay stays clear.
  always_comb begin
    block_clear: assert (u_current.block_delay == '0);
  end

  // The released delay stage loads at every change, so it holds the monitor's value.
`ifndef FREE_INPUTS
  always_comb begin
    delay_follows: assert (u_released.bx_delay == u_count.count_last);
  end
`endif

endmodule
