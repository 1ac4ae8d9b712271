// Holds the group's mask still except at a rising clock edge or while the reset is low.
module mask_on_clock (
  input        clk,
  input        rst_n,
  input [15:0] mask
);

  reg        first = 1'b1;
  reg        clk_last;
  reg [15:0] mask_last;

  always @($global_clock) begin
    first <= 1'b0;
    clk_last <= clk;
    mask_last <= mask;
  end

  // In the partition the mask comes from the top's active configuration registers, which are
  // clocked by the same core clock and cleared by the same core reset as the group.
  always @* begin
    if (!first && rst_n && !(!clk_last && clk)) begin
      assume (mask == mask_last);
    end
  end

endmodule
