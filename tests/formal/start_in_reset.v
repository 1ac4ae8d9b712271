// Holds the reset low from the first step until a rising clock edge has passed.
module start_in_reset (
  input clk,
  input rst_n
);

  reg clk_last = 1'b1;   // the first step is never an edge
  reg reset_seen = 1'b0;

  always @($global_clock) begin
    clk_last <= clk;
    if (!clk_last && clk && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @* begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

endmodule
