// Reset synchronisers of the core, crossing and ring clock domains.
module rst_sync (
  input  logic clk_core,
  input  logic clk_bx,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_bx_n,
  input  logic rst_ring_n,
  input  logic test_mode_i,
  output logic core_rst_n,       // clk_core, released through three flops
  output logic [3:0] column_rst_n, // clk_core, one copy for each double column
  output logic ring_rst_n,       // clk_ring, both edges synchronised
  output logic bx_rst_n,         // clk_bx, both edges synchronised
  output logic bx_count_rst_n,   // clk_bx, one edge behind bx_rst_n
  output logic bx_core_rst_n,    // core reset in clk_bx, both edges synchronised
  output logic bx_core_run,      // core out of reset, as data in clk_bx
  output logic ring_core_run     // core out of reset, as data in clk_ring
);

  logic core_release;
  logic core_copy;
  logic [3:0] column_copy;
  logic bx_state;
  logic bx_count_state;
  logic bx_core_state;
  logic ring_state;
  logic ring_core_state;

  // ASSERTED ASYNCHRONOUSLY
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_release)
  );

  // RELEASE COPIES
  // The released state is registered once more, in one flop for the top's own
  // logic and one for each double column, and the layout places each column's
  // flop beside that partition's reset pin. A long reset net across the strip
  // then never sits in front of the partitions' own reset trees.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_copy <= 1'b0;
      column_copy <= '0;
    end else begin
      core_copy <= core_release;
      column_copy <= {4{core_release}};
    end
  end

  // SYNCHRONISED ON BOTH EDGES
  // These flops take the raw reset as data, so every clk_bx or clk_ring flop
  // that survives one of the resets, such as the ring's shift chain, sees it
  // change only on a clock edge.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_bx (
    .clk   (clk_bx),
    .rst_n (1'b1),
    .d     (rst_bx_n),
    .q     (bx_state)
  );

  // The crossing counter clears one edge after the state that the core reads
  // has fallen, so the core is already flushing when the cleared count
  // arrives through its own synchroniser.
  always_ff @(posedge clk_bx) begin
    bx_count_state <= bx_state;
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_bx_core (
    .clk   (clk_bx),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (bx_core_state)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_state)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_core (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (ring_core_state)
  );

  // TEST BYPASS
  assign core_rst_n = test_mode_i ? rst_core_n : core_copy;
  assign column_rst_n = test_mode_i ? {4{rst_core_n}} : column_copy;
  assign ring_rst_n = test_mode_i ? rst_ring_n : ring_state;
  assign bx_rst_n = test_mode_i ? rst_bx_n : bx_state;
  assign bx_count_rst_n = test_mode_i ? rst_bx_n : bx_count_state;
  assign bx_core_rst_n = test_mode_i ? rst_core_n : bx_core_state;

  // CORE STATE AS DATA
  // Logic that reads the core reset as data takes the synchroniser's last
  // stage, never the bypass, so that the raw pin reaches only synchronisers.
  assign bx_core_run = bx_core_state;
  assign ring_core_run = ring_core_state;

endmodule
