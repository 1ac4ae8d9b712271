// Miter of dcol_group against a copy whose stamp gate sees the inverted clock.
module stamp_clock_miter (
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

  logic       any_reference, any_mutant;
  logic       hit_valid_reference, hit_valid_mutant;
  logic [7:0] hit_data_reference, hit_data_mutant;
  logic       overflow_reference, overflow_mutant;

  dcol_group #(.HIT_SLOTS (HIT_SLOTS)) u_reference (
    .clk, .rst_n, .test_mode, .disc, .mask, .enable, .bx_count, .bx_tick, .exp_ts, .exp_step,
    .block, .flush, .trig_ts, .match_strobe, .grant,
    .any       (any_reference),
    .hit_valid (hit_valid_reference),
    .hit_data  (hit_data_reference),
    .overflow  (overflow_reference)
  );

  dcol_group_mutant #(.HIT_SLOTS (HIT_SLOTS)) u_mutant (
    .clk, .rst_n, .test_mode, .disc, .mask, .enable, .bx_count, .bx_tick, .exp_ts, .exp_step,
    .block, .flush, .trig_ts, .match_strobe, .grant,
    .any       (any_mutant),
    .hit_valid (hit_valid_mutant),
    .hit_data  (hit_data_mutant),
    .overflow  (overflow_mutant)
  );

  // INPUTS

`ifdef FROM_RESET
  start_in_reset u_start (.clk, .rst_n);
`endif

`ifndef FREE_MASK
  mask_on_clock u_mask (.clk, .rst_n, .mask);
`endif

  // OUTPUTS

  always_comb begin
    any_equal:       assert (any_mutant == any_reference);
    hit_valid_equal: assert (hit_valid_mutant == hit_valid_reference);
    hit_data_equal:  assert (hit_data_mutant == hit_data_reference);
    overflow_equal:  assert (overflow_mutant == overflow_reference);
  end

  // STATE

  // Every register pair but the stamps is equal. While the clock is low, the copy's stamp of
  // a slot that the next rising edge takes already holds the count that the reference will
  // write there, and every other stamp pair is equal.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (u_mutant.bx_count_copy == u_reference.bx_count_copy);
    assert (u_mutant.bx_tick_copy == u_reference.bx_tick_copy);
    assert (u_mutant.exp_ts_copy == u_reference.exp_ts_copy);
    assert (u_mutant.exp_step_copy == u_reference.exp_step_copy);
    assert (u_mutant.block_copy == u_reference.block_copy);
    assert (u_mutant.flush_copy == u_reference.flush_copy);
    assert (u_mutant.enable_copy == u_reference.enable_copy);
    assert (u_mutant.trig_ts_copy == u_reference.trig_ts_copy);
    assert (u_mutant.match_copy == u_reference.match_copy);
  end

  for (genvar row = 0; row < 8; row++) begin : g_row
    always_comb begin
      assert (u_mutant.g_cell[row].u_cell.u_sync.meta == u_reference.g_cell[row].u_cell.u_sync.meta);
      assert (u_mutant.g_cell[row].u_cell.u_sync.sync == u_reference.g_cell[row].u_cell.u_sync.sync);
      assert (u_mutant.g_cell[row].u_cell.disc_last == u_reference.g_cell[row].u_cell.disc_last);
      assert (u_mutant.g_cell[row].u_cell.slot_valid == u_reference.g_cell[row].u_cell.slot_valid);
      assert (u_mutant.g_cell[row].u_cell.slot_open == u_reference.g_cell[row].u_cell.slot_open);
      assert (u_mutant.g_cell[row].u_cell.slot_side == u_reference.g_cell[row].u_cell.slot_side);
      assert (u_mutant.g_cell[row].u_cell.slot_match == u_reference.g_cell[row].u_cell.slot_match);
      assert (u_mutant.g_cell[row].u_cell.slot_tot == u_reference.g_cell[row].u_cell.slot_tot);
    end

    for (genvar slot = 0; slot < HIT_SLOTS; slot++) begin : g_slot
      always_comb begin
        if (!clk && u_reference.g_cell[row].u_cell.take[slot]) begin
          stamp_early: assert (u_mutant.g_cell[row].u_cell.slot_ts[slot] == u_reference.bx_count_copy);
        end else begin
          stamp_equal: assert (u_mutant.g_cell[row].u_cell.slot_ts[slot] == u_reference.g_cell[row].u_cell.slot_ts[slot]);
        end
      end
    end
  end
`endif

endmodule
