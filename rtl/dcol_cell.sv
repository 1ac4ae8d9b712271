// Pixel-pair cell: synchronised discriminators and the pair's hit slots.
module dcol_cell #(
  parameter int HIT_SLOTS = 2
) (
  input  logic                       clk,
  input  logic                       slot_clk,      // gated by the group
  input  logic                       edge_clk,      // gated by the group
  input  logic                       stamp_clk,     // gated by the group
  input  logic                       rst_n,
  input  logic [1:0]                 disc,
  input  logic [1:0]                 mask,
  input  logic                       enable,
  input  logic [7:0]                 bx_count,
  input  logic                       bx_tick,
  input  logic [7:0]                 trig_ts,
  input  logic                       match_strobe,
  input  logic [7:0]                 exp_ts,
  input  logic                       exp_step,
  input  logic                       block,
  input  logic                       flush,
  input  logic [HIT_SLOTS-1:0]       grant,
  output logic [HIT_SLOTS-1:0]       match,
  output logic [HIT_SLOTS-1:0]       side,
  output logic [HIT_SLOTS-1:0][3:0]  tot,
  output logic                       overflow,
  output logic                       match_new,
  output logic                       update,
  output logic                       disc_change,
  output logic                       stamp_enable
);

  // EDGE DETECTION

  logic [1:0] disc_sync;
  logic [1:0] disc_last;
  logic [1:0] rise;
  logic [1:0] fall;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (disc),
    .q     (disc_sync)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_last <= '0;
    end else begin
      disc_last <= disc_sync;
    end
  end

  assign rise = disc_sync & ~disc_last;
  assign fall = ~disc_sync & disc_last;

  // cell term of the edge clock enable
  assign disc_change = |(disc_sync ^ disc_last);

  // SLOT STATE

  logic [HIT_SLOTS-1:0]      slot_valid;
  logic [HIT_SLOTS-1:0]      slot_open;
  logic [HIT_SLOTS-1:0]      slot_side;
  logic [HIT_SLOTS-1:0]      slot_match;
  logic [HIT_SLOTS-1:0][7:0] slot_ts;
  logic [HIT_SLOTS-1:0][3:0] slot_tot;

  // ALLOCATION

  logic [1:0]           active;
  logic [1:0]           attempt;
  logic [1:0]           want;
  logic [HIT_SLOTS-1:0] free;
  logic [HIT_SLOTS-1:0] first_free;
  logic [HIT_SLOTS-1:0] second_free;
  logic                 one_free;
  logic                 two_free;
  logic [HIT_SLOTS-1:0] take_side0;
  logic [HIT_SLOTS-1:0] take_side1;
  logic [HIT_SLOTS-1:0] take;
  logic [1:0]           dropped;

  assign active  = ~mask & {2{enable}};
  assign attempt = rise & active & {2{~flush}};
  assign want    = attempt & {2{~block}};
  assign free    = ~slot_valid;

  // lowest and second-lowest free slot
  always_comb begin
    one_free    = 1'b0;
    two_free    = 1'b0;
    first_free  = '0;
    second_free = '0;
    for (int slot = 0; slot < HIT_SLOTS; slot++) begin
      first_free[slot]  = free[slot] & ~one_free;
      second_free[slot] = free[slot] & one_free & ~two_free;
      two_free          = two_free | (one_free & free[slot]);
      one_free          = one_free | free[slot];
    end
  end

  // side 0 has the first choice
  assign take_side0 = {HIT_SLOTS{want[0]}} & first_free;
  assign take_side1 = {HIT_SLOTS{want[1]}} & (want[0] ? second_free : first_free);
  assign take       = take_side0 | take_side1;

  assign dropped[0] = attempt[0] & ~(want[0] & one_free);
  assign dropped[1] = attempt[1] & ~(want[1] & (want[0] ? two_free : one_free));
  assign overflow   = |dropped;

  // SLOT UPDATE

  logic [HIT_SLOTS-1:0] closed;
  logic [HIT_SLOTS-1:0] expire;
  logic [HIT_SLOTS-1:0] release_slot;
  logic [HIT_SLOTS-1:0] close_slot;
  logic [HIT_SLOTS-1:0] hit_match;

  always_comb begin
    for (int slot = 0; slot < HIT_SLOTS; slot++) begin
      closed[slot]       = slot_valid[slot] & ~slot_open[slot];
      expire[slot]       = exp_step & closed[slot] & ~slot_match[slot] & (slot_ts[slot] == exp_ts);
      release_slot[slot] = grant[slot] | expire[slot] | flush;
      close_slot[slot]   = fall[slot_side[slot]] | (bx_tick & (slot_tot[slot] == 4'd14));
      hit_match[slot]    = match_strobe & closed[slot] & active[slot_side[slot]] & (slot_ts[slot] == trig_ts);
    end
  end

  // Allocation only meets free slots and release only occupied ones, so the hit fields load
  // without waiting for the grant.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_open  <= '0;
      slot_side  <= '0;
      slot_match <= '0;
      slot_tot   <= '0;
    end else begin
      for (int slot = 0; slot < HIT_SLOTS; slot++) begin
        if (release_slot[slot]) begin
          slot_valid[slot] <= 1'b0;
        end else if (take[slot]) begin
          slot_valid[slot] <= 1'b1;
        end

        if (release_slot[slot]) begin
          slot_match[slot] <= 1'b0;
        end else if (hit_match[slot]) begin
          slot_match[slot] <= 1'b1;
        end

        if (flush) begin
          slot_open[slot] <= 1'b0;
        end else if (take[slot]) begin
          slot_open[slot] <= 1'b1;
        end else if (slot_open[slot] & close_slot[slot]) begin
          slot_open[slot] <= 1'b0;
        end

        if (take[slot]) begin
          slot_side[slot] <= take_side1[slot];
        end

        if (take[slot]) begin
          slot_tot[slot] <= 4'd0;
        end else if (slot_open[slot] & bx_tick) begin
          slot_tot[slot] <= slot_tot[slot] + 4'd1;
        end
      end
    end
  end

  // SLOT TIMESTAMPS

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ts <= '0;
    end else begin
      for (int slot = 0; slot < HIT_SLOTS; slot++) begin
        if (take[slot]) begin
          slot_ts[slot] <= bx_count;
        end
      end
    end
  end

  // OUTPUTS

  assign match     = slot_match;
  assign match_new = |(hit_match & ~slot_match & ~expire);
  assign side      = slot_side;
  assign tot       = slot_tot;

  // cell terms of the clock enables
  assign stamp_enable = |take;
  assign update = (|rise) | (|fall) | (bx_tick & (|slot_open)) | (|expire);

endmodule
