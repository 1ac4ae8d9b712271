// The top with its real reset synchronisers, count tracker, trigger control and partition wiring.
module enable_drive (
  input  logic         clk_core,
  input  logic         clk_bx,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_bx_n,
  input  logic         rst_ring_n,
  input  logic [511:0] disc_i,
  input  logic         trig_i,
  input  logic         ring_data_i,
  input  logic         ring_shift_i,
  input  logic         ring_load_i,
  input  logic         evt_ready_i,
  input  logic         scan_en_i,
  input  logic         test_mode_i,
  input  logic [10:0]  scan_in_i
);

  logic        ring_data_o;
  logic        ring_shift_o;
  logic        ring_load_o;
  logic [63:0] evt_data_o;
  logic        evt_valid_o;
  logic [10:0] scan_out_o;

  dcb u_dcb (.*);

`ifdef FROM_RESET
  start_in_reset u_start (.clk (clk_core), .rst_n (rst_core_n));
`endif

  // RELATIONS AT THE UNITS' PINS

  bind dcol_group count_relation #(.ASSUME (1'b0)) u_count (.clk, .rst_n, .bx_count, .bx_tick);
  bind dcol_group expiry_relation #(.ASSUME (1'b0)) u_expiry (.clk, .rst_n, .exp_ts, .exp_step, .flush);
  bind dcol_end count_relation #(.ASSUME (1'b0)) u_count (.clk, .rst_n, .bx_count, .bx_tick);

  // LEMMA

  // Every column's reset copy is released with the top's own, so trigger control, the count
  // tracker and the monitors leave reset at the same edge.
  always_comb begin
    column_reset_follows: assert (u_dcb.u_rst_sync.column_copy == {4{u_dcb.u_rst_sync.core_copy}});
  end

endmodule
