// Relations of the count and expiry inputs to their strobes, assumed by a unit or asserted at the top.

module count_relation #(
  parameter bit ASSUME = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] bx_count,
  input logic       bx_tick
);

  // Holds what a copy that loads at every edge and clears with the unit would hold.
  logic [7:0] count_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_last <= '0;
    end else begin
      count_last <= bx_count;
    end
  end

  if (ASSUME) begin : g_assume
    always_comb begin
      count_moves_on_tick: assume (bx_count == count_last || bx_tick);
    end
  end else begin : g_assert
    always_comb begin
      count_moves_on_tick: assert (bx_count == count_last || bx_tick);
    end
  end

endmodule

module expiry_relation #(
  parameter bit ASSUME = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] exp_ts,
  input logic       exp_step,
  input logic       flush
);

  logic [7:0] expiry_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expiry_last <= '0;
    end else begin
      expiry_last <= exp_ts;
    end
  end

  if (ASSUME) begin : g_assume
    always_comb begin
      expiry_moves_on_step_or_flush: assume (exp_ts == expiry_last || exp_step || flush);
    end
  end else begin : g_assert
    always_comb begin
      expiry_moves_on_step_or_flush: assert (exp_ts == expiry_last || exp_step || flush);
    end
  end

endmodule
