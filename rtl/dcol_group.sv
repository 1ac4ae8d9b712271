// Group of eight pixel-pair cells with local broadcast copies and the group's drain priority.
module dcol_group #(
  parameter int HIT_SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] disc,
  input  logic [15:0] mask,
  input  logic        enable,
  input  logic [7:0]  bx_count,
  input  logic        bx_tick,
  input  logic [7:0]  exp_ts,
  input  logic        exp_step,
  input  logic        block,
  input  logic        flush,
  input  logic [7:0]  trig_ts,
  input  logic        match_strobe,
  output logic        any,
  input  logic        grant,
  output logic        hit_valid,
  output logic [7:0]  hit_data,     // local row, side, ToT
  output logic        overflow
);

  // LOCAL COPIES

  logic [7:0] bx_count_copy;
  logic       bx_tick_copy;
  logic [7:0] exp_ts_copy;
  logic       exp_step_copy;
  logic       block_copy;
  logic       flush_copy;
  logic       enable_copy;
  logic [7:0] trig_ts_copy;
  logic       match_copy;
  logic       count_clk;
  logic       expiry_clk;

  // The tick and step copies change in most cycles, so they stay on the ungated clock. The
  // block copy stays with them, because the group's mutant proof edits its lines as written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_tick_copy  <= 1'b0;
      exp_step_copy <= 1'b0;
      block_copy    <= 1'b0;
    end else begin
      bx_tick_copy  <= bx_tick;
      exp_step_copy <= exp_step;
      block_copy    <= block;
    end
  end

  // COPY CLOCK GATES

  // The count and the expiry timestamp change in different cycles of a crossing, so they have a
  // gate each.

  // The top raises the tick in exactly the cycles in which the count differs from the last.
  cg_cell u_count_gate (
    .clk         (clk),
    .enable      (bx_tick),
    .test_enable (test_mode),
    .gclk        (count_clk)
  );

  // The expiry timestamp moves with a step, or at the end of a restart while flush is high.
  cg_cell u_expiry_gate (
    .clk         (clk),
    .enable      (exp_step | flush),
    .test_enable (test_mode),
    .gclk        (expiry_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_count_copy <= '0;
    end else begin
      bx_count_copy <= bx_count;
    end
  end

  always_ff @(posedge expiry_clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_ts_copy <= '0;
    end else begin
      exp_ts_copy <= exp_ts;
    end
  end

  // A skipped trigger and a configuration load reach the group with no strobe, and a gate on a
  // compare of these eleven bits cost more area than it saved power, so they load at every edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_ts_copy <= '0;
      match_copy   <= 1'b0;
      flush_copy   <= 1'b0;
      enable_copy  <= 1'b0;
    end else begin
      trig_ts_copy <= trig_ts;
      match_copy   <= match_strobe;
      flush_copy   <= flush;
      enable_copy  <= enable;
    end
  end

  // CELLS

  logic                      slot_clk;
  logic                      edge_clk;
  logic                      gate_enable;
  logic [7:0][HIT_SLOTS-1:0] cell_grant;
  logic [7:0][HIT_SLOTS-1:0] cell_match;
  logic [7:0][HIT_SLOTS-1:0] cell_side;
  logic [7:0][HIT_SLOTS-1:0][3:0] cell_tot;
  logic [7:0]                cell_overflow;
  logic [7:0]                cell_match_new;
  logic [7:0]                cell_update;
  logic [7:0]                cell_disc_change;
  logic [7:0]                cell_stamp_enable;
  logic                      stamp_clk;

  for (genvar row = 0; row < 8; row++) begin : g_cell
    dcol_cell #(
      .HIT_SLOTS (HIT_SLOTS)
    ) u_cell (
      .clk          (clk),
      .slot_clk     (slot_clk),
      .edge_clk     (edge_clk),
      .stamp_clk    (stamp_clk),
      .rst_n        (rst_n),
      .disc         (disc[2*row +: 2]),
      .mask         (mask[2*row +: 2]),
      .enable       (enable_copy),
      .bx_count     (bx_count_copy),
      .bx_tick      (bx_tick_copy),
      .trig_ts      (trig_ts_copy),
      .match_strobe (match_copy),
      .exp_ts       (exp_ts_copy),
      .exp_step     (exp_step_copy),
      .block        (block_copy),
      .flush        (flush_copy),
      .grant        (cell_grant[row]),
      .match        (cell_match[row]),
      .side         (cell_side[row]),
      .tot          (cell_tot[row]),
      .overflow     (cell_overflow[row]),
      .match_new    (cell_match_new[row]),
      .update       (cell_update[row]),
      .disc_change  (cell_disc_change[row]),
      .stamp_enable (cell_stamp_enable[row])
    );
  end

  // STAMP CLOCK GATE

  // The group's timestamps have a gate of their own, opened when one of its cells takes a hit.
  // Hits come in bursts, so one gate a group is open little more often than one a cell would
  // be, and it costs eight times fewer gates and their trees. It hangs on the ungated clock,
  // because the clock tree takes one level of gating.
  cg_cell u_stamp_gate (
    .clk         (clk),
    .enable      (|cell_stamp_enable),
    .test_enable (test_mode),
    .gclk        (stamp_clk)
  );

  // SLOT CLOCK GATE

  // The any flag stands in for the grant, so the grant loop does not reach the gate.
  assign gate_enable = (|cell_update) | match_copy | flush_copy | any;

  cg_cell u_slot_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (slot_clk)
  );

  // EDGE CLOCK GATE

  cg_cell u_edge_gate (
    .clk         (clk),
    .enable      (|cell_disc_change),
    .test_enable (test_mode),
    .gclk        (edge_clk)
  );

  // DRAIN PRIORITY

  // Within a pair, side 0 goes before side 1 whatever slot holds it.
  logic [7:0][HIT_SLOTS-1:0] cell_first;
  logic [6:0]                cell_any;     // rows below the last
  logic [7:0]                lower_any;
  logic [7:0][HIT_SLOTS-1:0] one_hot;
  logic                      blocked;
  logic                      earlier;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int slot = 0; slot < HIT_SLOTS; slot++) begin
        blocked = 1'b0;
        for (int other = 0; other < HIT_SLOTS; other++) begin
          if (other != slot) begin
            earlier = (~cell_side[row][other] & cell_side[row][slot])
                    | ((cell_side[row][other] == cell_side[row][slot]) & (other < slot));
            blocked = blocked | (cell_match[row][other] & earlier);
          end
        end
        cell_first[row][slot] = cell_match[row][slot] & ~blocked;
      end
    end
  end

  for (genvar row = 0; row < 7; row++) begin : g_any
    assign cell_any[row] = |cell_match[row];
  end

  // Each row ORs the earlier rows directly, which keeps the one-hot shallow.
  assign lower_any[0] = 1'b0;
  for (genvar row = 1; row < 8; row++) begin : g_lower
    assign lower_any[row] = |cell_any[row-1:0];
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      one_hot[row]    = cell_first[row] & {HIT_SLOTS{~lower_any[row]}};
      cell_grant[row] = one_hot[row] & {HIT_SLOTS{grant}};
    end
  end

  // The any flag is kept in a register, so the loop through the column priority starts at a
  // flop. It follows the match bits exactly: a grant empties the group only when its match was
  // the last one.
  logic multiple;

  assign multiple = |(cell_match & ~one_hot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any <= 1'b0;
    end else if (flush_copy) begin
      any <= 1'b0;
    end else begin
      any <= (|cell_match_new) | (any & ~(grant & ~multiple));
    end
  end

  // GROUP DATA

  logic [7:0] chosen;
  logic       data_clk;

  always_comb begin
    chosen = '0;
    for (int row = 0; row < 8; row++) begin
      for (int slot = 0; slot < HIT_SLOTS; slot++) begin
        chosen = chosen | ({row[2:0], cell_side[row][slot], cell_tot[row][slot]} & {8{one_hot[row][slot]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      hit_valid <= grant;
      overflow  <= |cell_overflow;
    end
  end

  cg_cell u_data_gate (
    .clk         (clk),
    .enable      (any),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_data <= '0;
    end else if (any) begin
      hit_data <= chosen;
    end
  end

endmodule
