// Column end: trigger register, match sequencing, hit words and end-of-event entries.
module dcol_end (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            trig_valid,
  input  logic [7:0]      trig_ts,
  input  logic            trig_skip,
  output logic            trig_ready,
  output logic [7:0]      match_ts,
  output logic            match_strobe,
  input  logic            column_any,
  input  logic [7:0]      group_valid,
  input  logic [7:0][7:0] group_data,
  input  logic [7:0]      group_overflow,
  input  logic [7:0]      bx_count,
  input  logic            bx_tick,
  input  logic [7:0]      exp_ts,
  input  logic            exp_step,
  input  logic            hit_block,
  output logic            word_valid,
  output logic [18:0]     word,
  input  logic            queue_full,
  output logic [9:0]      end_entry,
  output logic            end_valid,
  input  logic            end_ready
);

  // TRIGGER REGISTER

  logic       accept;
  logic       released;     // first edge after the reset release taken
  logic [2:0] settle;       // trigger accepted one, two and three edges ago
  logic       column_any_q;
  logic       draining;
  logic       closing;
  logic       push;
  logic       trigger_clk;

  assign accept = trig_valid & trig_ready;

  // Ready rises only at the first edge after the release, so the port never
  // shows ready while the reset holds the column and would drop the trigger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_ready   <= 1'b0;
      released     <= 1'b0;
      match_strobe <= 1'b0;
      settle       <= '0;
    end else begin
      released <= 1'b1;
      if (accept) begin
        trig_ready <= 1'b0;
      end else if (push | ~released) begin
        trig_ready <= 1'b1;
      end
      match_strobe <= accept & ~trig_skip;
      settle       <= {settle[1:0], accept};
    end
  end

  cg_cell u_trigger_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_ts <= '0;
    end else if (accept) begin
      match_ts <= trig_ts;
    end
  end

  // END OF EVENT

  // The registered any flag reflects the match bits one edge earlier, so the drain is done
  // once it reads low after the edge that set the match bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_any_q <= 1'b0;
      draining     <= 1'b0;
      closing      <= 1'b0;
    end else begin
      column_any_q <= column_any;
      if (settle[2]) begin
        draining <= 1'b1;
      end else if (~column_any_q) begin
        draining <= 1'b0;
      end
      if (draining & ~column_any_q) begin
        closing <= 1'b1;
      end else if (push) begin
        closing <= 1'b0;
      end
    end
  end

  // COLUMN HIT WORD

  logic [7:0] selected;
  logic [2:0] group_index;
  logic       word_load;
  logic       word_clk;

  always_comb begin
    selected    = '0;
    group_index = '0;
    for (int group = 0; group < 8; group++) begin
      selected    = selected | (group_data[group] & {8{group_valid[group]}});
      group_index = group_index | (group[2:0] & {3{group_valid[group]}});
    end
  end

  assign word_load = |group_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  cg_cell u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_mode),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (word_load) begin
      word <= {group_index, selected, match_ts};
    end
  end

  // EVENT COUNTS

  logic [7:0] word_count;
  logic       queue_overflow;
  logic       count_clk;

  cg_cell u_count_gate (
    .clk         (clk),
    .enable      (push | word_valid),
    .test_enable (test_mode),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count     <= '0;
      queue_overflow <= 1'b0;
    end else if (push) begin
      word_count     <= '0;
      queue_overflow <= 1'b0;
    end else if (word_valid) begin
      if (queue_full) begin
        queue_overflow <= 1'b1;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // CELL OVERFLOW

  // The group flags arrive two edges after the drop, so the stamp comes from a matching delay.
  logic [7:0] bx_delay;
  logic [7:0] bx_stamp;
  logic [7:0] lost_ts;
  logic       lost;
  logic       dropped;
  logic       delay_clk;
  logic       lost_clk;
  logic [1:0] block_delay;
  logic       blocked;
  logic       stamped;

  assign dropped = |group_overflow;

  // During an overrun the count can run a whole wrap ahead of expiry, so the stamp of a drop
  // under the block may alias an older one. Such a drop keeps the stamp, and the record holds
  // until the restart, whose own cover then takes every crossing up to the restart count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_delay <= '0;
    end else begin
      block_delay <= {block_delay[0], hit_block};
    end
  end

  assign blocked = block_delay[1];
  assign stamped = dropped & ~blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (dropped) begin
      lost <= 1'b1;
    end else if (exp_step & ~blocked & (exp_ts == lost_ts)) begin
      lost <= 1'b0;
    end
  end

  // The first stage loads on the tick, which marks every change of the count. The second stage
  // loads at every edge, since a gate for it would need the tick a cycle late or a compare.
  cg_cell u_delay_gate (
    .clk         (clk),
    .enable      (bx_tick),
    .test_enable (test_mode),
    .gclk        (delay_clk)
  );

  cg_cell u_lost_gate (
    .clk         (clk),
    .enable      (stamped),
    .test_enable (test_mode),
    .gclk        (lost_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_delay <= '0;
    end else begin
      bx_delay <= bx_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_stamp <= '0;
    end else begin
      bx_stamp <= bx_delay;
    end
  end

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_ts <= '0;
    end else if (stamped) begin
      lost_ts <= bx_stamp;
    end
  end

  // STATUS QUEUE

  logic [3:0][9:0] status_entry;
  logic [3:0]      status_valid;
  logic            pop;
  logic [3:0][9:0] shifted_entry;
  logic [3:0]      shifted_valid;
  logic [3:0]      append;
  logic            status_clk;

  assign push = closing & ~status_valid[3];
  assign pop  = status_valid[0] & end_ready;

  always_comb begin
    shifted_entry = status_entry;
    shifted_valid = status_valid;
    if (pop) begin
      shifted_entry[2:0] = status_entry[3:1];
      shifted_valid      = {1'b0, status_valid[3:1]};
    end
    append[0] = push & ~shifted_valid[0];
    for (int entry = 1; entry < 4; entry++) begin
      append[entry] = push & ~shifted_valid[entry] & shifted_valid[entry-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= '0;
    end else begin
      status_valid <= shifted_valid | append;
    end
  end

  // The entries hold unless an entry is popped or appended.
  cg_cell u_status_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (test_mode),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_entry <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (append[entry]) begin
          status_entry[entry] <= {lost, queue_overflow, word_count};
        end else begin
          status_entry[entry] <= shifted_entry[entry];
        end
      end
    end
  end

  assign end_entry = status_entry[0];
  assign end_valid = status_valid[0];

endmodule
