// Sixteen-entry trigger FIFO from clk_bx into clk_core with Gray-coded pointers.
module trig_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             clk_bx,
  input  logic             bx_rst_n,      // core reset seen in clk_bx
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             room,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       write_pointer;
  logic [4:0]       write_pointer_next;
  logic [4:0]       write_gray;
  logic [4:0]       write_gray_sync;
  logic [4:0]       read_pointer;
  logic [4:0]       read_pointer_next;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_sync;

  // WRITE SIDE
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_bx or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_bx) begin
    if (write) begin
      storage[write_pointer[3:0]] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_sync (
    .clk   (clk_bx),
    .rst_n (bx_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Full when the pointers differ in the two upper Gray bits only.
  assign room = (write_gray != {~read_gray_sync[4:3], read_gray_sync[2:0]});

  // READ SIDE
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign not_empty = (read_gray != write_gray_sync);

  // Entries cross qualified by the write pointer: an entry is read only
  // after its pointer has passed the synchroniser.
  assign head = storage[read_pointer[3:0]];

endmodule
