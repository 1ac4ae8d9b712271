// Miter of release 1.3.1's dcol_group against the current one, every output and register compared.
module enable_group_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic [15:0] disc,
  input logic [15:0] mask,
  input logic        enable,
  input logic [7:0]  bx_count,
  input logic        bx_tick,
  input logic [7:0]  exp_ts,
  input logic        exp_step,
  input logic        block,
  input logic        flush,
  input logic [7:0]  trig_ts,
  input logic        match_strobe,
  input logic        grant
);

  // TWO COPIES

  localparam int HIT_SLOTS = 2;

  logic       any_released, any_current;
  logic       hit_valid_released, hit_valid_current;
  logic [7:0] hit_data_released, hit_data_current;
  logic       overflow_released, overflow_current;

  dcol_group_released #(.HIT_SLOTS (HIT_SLOTS)) u_released (
    .clk, .rst_n, .test_mode, .disc, .mask, .enable, .bx_count, .bx_tick, .exp_ts, .exp_step,
    .block, .flush, .trig_ts, .match_strobe, .grant,
    .any       (any_released),
    .hit_valid (hit_valid_released),
    .hit_data  (hit_data_released),
    .overflow  (overflow_released)
  );

  dcol_group #(.HIT_SLOTS (HIT_SLOTS)) u_current (
    .clk, .rst_n, .test_mode, .disc, .mask, .enable, .bx_count, .bx_tick, .exp_ts, .exp_step,
    .block, .flush, .trig_ts, .match_strobe, .grant,
    .any       (any_current),
    .hit_valid (hit_valid_current),
    .hit_data  (hit_data_current),
    .overflow  (overflow_current)
  );

  // INPUTS

`ifdef FROM_RESET
  start_in_reset u_start (.clk, .rst_n);
`endif

  // The top's tick and step strobes, proved at the group's pins by the drive tasks.
`ifndef FREE_INPUTS
  count_relation #(.ASSUME (1'b1)) u_count (.clk, .rst_n, .bx_count, .bx_tick);
  expiry_relation #(.ASSUME (1'b1)) u_expiry (.clk, .rst_n, .exp_ts, .exp_step, .flush);
`endif

  // OUTPUTS

  always_comb begin
    any_equal:       assert (any_current == any_released);
    hit_valid_equal: assert (hit_valid_current == hit_valid_released);
    hit_data_equal:  assert (hit_data_current == hit_data_released);
    overflow_equal:  assert (overflow_current == overflow_released);
  end

  // REGISTERS

  always_comb begin
    bx_count_copy_equal: assert (u_current.bx_count_copy == u_released.bx_count_copy);
    bx_tick_copy_equal:  assert (u_current.bx_tick_copy == u_released.bx_tick_copy);
    exp_ts_copy_equal:   assert (u_current.exp_ts_copy == u_released.exp_ts_copy);
    exp_step_copy_equal: assert (u_current.exp_step_copy == u_released.exp_step_copy);
    block_copy_equal:    assert (u_current.block_copy == u_released.block_copy);
    flush_copy_equal:    assert (u_current.flush_copy == u_released.flush_copy);
    enable_copy_equal:   assert (u_current.enable_copy == u_released.enable_copy);
    trig_ts_copy_equal:  assert (u_current.trig_ts_copy == u_released.trig_ts_copy);
    match_copy_equal:    assert (u_current.match_copy == u_released.match_copy);
  end

  for (genvar row = 0; row < 8; row++) begin : g_row
    always_comb begin
      meta_equal:       assert (u_current.g_cell[row].u_cell.u_sync.meta == u_released.g_cell[row].u_cell.u_sync.meta);
      sync_equal:       assert (u_current.g_cell[row].u_cell.u_sync.sync == u_released.g_cell[row].u_cell.u_sync.sync);
      disc_last_equal:  assert (u_current.g_cell[row].u_cell.disc_last == u_released.g_cell[row].u_cell.disc_last);
      slot_valid_equal: assert (u_current.g_cell[row].u_cell.slot_valid == u_released.g_cell[row].u_cell.slot_valid);
      slot_open_equal:  assert (u_current.g_cell[row].u_cell.slot_open == u_released.g_cell[row].u_cell.slot_open);
      slot_side_equal:  assert (u_current.g_cell[row].u_cell.slot_side == u_released.g_cell[row].u_cell.slot_side);
      slot_match_equal: assert (u_current.g_cell[row].u_cell.slot_match == u_released.g_cell[row].u_cell.slot_match);
      slot_ts_equal:    assert (u_current.g_cell[row].u_cell.slot_ts == u_released.g_cell[row].u_cell.slot_ts);
      slot_tot_equal:   assert (u_current.g_cell[row].u_cell.slot_tot == u_released.g_cell[row].u_cell.slot_tot);
    end
  end

  // LEMMAS

  // The released copies load at every change, so they hold the monitors' values. This closes
  // the induction, where the clock may stand still for the whole depth.
`ifndef FREE_INPUTS
  always_comb begin
    count_copy_follows:  assert (u_released.bx_count_copy == u_count.count_last);
    expiry_copy_follows: assert (u_released.exp_ts_copy == u_expiry.expiry_last);
  end
`endif

endmodule
