// Small synchronous first-in first-out queue held in flops.
module flop_fifo #(
  parameter int WIDTH         = 8,
  parameter int ADDRESS_WIDTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode_i,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [ADDRESS_WIDTH:0] count
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  /* verilator lint_off MULTIDRIVEN */
  logic [WIDTH-1:0]         storage [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [ADDRESS_WIDTH-1:0] write_pointer;
  logic [ADDRESS_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_clock;

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  // Each entry is clocked only at the edge that writes it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = push && (write_pointer == ADDRESS_WIDTH'(e));

    cg_cell u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode_i),
      .gclk        (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      storage[e] <= push_data;
    end
  end

  assign head = storage[read_pointer];

endmodule
