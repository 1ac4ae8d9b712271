// Latency cut window of trig_ctrl against the subtraction form of the specification.
module latency_window (
  input logic [7:0] head_raw,
  input logic [7:0] exp_ts,
  input logic [7:0] latency,
  input logic [7:0] bx_count,
  input logic [9:0] lag,
  input logic       exp_step,
  input logic       bx_tick
);

  logic [7:0]  head_ahead;
  logic [10:0] ahead_limit;
  logic        subtraction_form;
  logic [10:0] cut_room;
  logic [7:0]  cut_low;
  logic [7:0]  cut_high;
  logic        cut_above_low;
  logic        cut_below_high;
  logic        cut_wraps;
  logic        window_form;
  logic        lag_exact;

  // SUBTRACTION FORM
  // T - E - 1 modulo 256 beyond lag - exp_step - latency, or T = E
  assign head_ahead = head_raw - (exp_ts + 8'd1 + latency);
  assign ahead_limit = {1'b0, lag} - {10'd0, exp_step} - {3'd0, latency};
  assign subtraction_form = (head_ahead == 8'hff) || ($signed({3'd0, head_ahead}) > $signed(ahead_limit));

  // WINDOW FORM, AS IN TRIG_CTRL
  assign cut_room = {1'b0, lag} - {10'd0, exp_step} - {3'd0, latency};
  assign cut_high = exp_ts + latency;
`ifdef BROKEN
  assign cut_low = bx_count - {7'd0, bx_tick} + 8'd3;
`else
  assign cut_low = bx_count - {7'd0, bx_tick} + 8'd2;
`endif
  assign cut_wraps = cut_low > cut_high;
  assign cut_above_low = head_raw >= cut_low;
  assign cut_below_high = head_raw <= cut_high;
  assign window_form = cut_room[10]
                    || (head_raw == cut_high)
                    || (($signed(cut_room) <= 11'sd253)
                        && ((cut_above_low && cut_below_high) || (cut_above_low && cut_wraps) || (cut_below_high && cut_wraps)));

  // STATES
  // The lag is count - E with the tick and the step in flight, until it
  // saturates. The active latency is clamped.
  assign lag_exact = (lag == 10'h3ff) || (bx_count == exp_ts + lag[7:0] - {7'd0, exp_step} + {7'd0, bx_tick});

  always_comb begin
    if (latency >= 8'd17 && latency <= 8'd200 && lag_exact) begin
      assert (window_form == subtraction_form);
    end
  end

endmodule
