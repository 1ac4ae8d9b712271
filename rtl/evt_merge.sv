// Round-robin merge of the four column queues into one stream of hit words.
module evt_merge (
  input  logic             clk_core,
  input  logic             rst_n,

  // COLUMN QUEUES
  input  logic [3:0][37:0] q_data,
  input  logic [3:0][1:0]  q_valid,
  output logic [3:0][1:0]  q_pop,
  input  logic [3:0][9:0]  q_end,
  input  logic [3:0]       q_end_valid,
  output logic [3:0]       q_end_ready,

  // ITEMS TO THE FORMATTER
  output logic             item_valid,
  output logic [42:0]      item,          // end, last, two words, column, words
  input  logic             item_read
);

  // EVENT RECORDS
  // Record 0 is the event being merged, record 1 the next one, whose
  // end-of-event entries were taken while record 0 was still running.
  logic                  record0_valid;
  logic [3:0][7:0]       record0_remain;
  logic [17:0]           record0_trailer;   // hit count, queue overflow, cell overflow
  logic                  record1_valid;
  logic [3:0][7:0]       record1_count;
  logic [17:0]           record1_trailer;
  logic [3:0][7:0]       end_count;
  logic [9:0]            end_total;
  logic [3:0]            end_queue_overflow;
  logic [3:0]            end_cell_overflow;
  logic [17:0]           end_trailer;
  logic                  end_taken;
  logic                  load;
  logic                  load_done;
  logic                  retire;
  logic                  record0_done;

  // EARLY WORDS
  // Words popped for the next event before its end-of-event entries are taken.
  logic [3:0][7:0]       early;
  logic [3:0][7:0]       early_plus_one;
  logic [3:0][7:0]       popped;
  logic [3:0]            count_known;
  logic [3:0]            remain_zero;
  logic [3:0]            remain_one;

  // WORD SELECTION
  logic [3:0]            eligible;
  logic [3:0]            take_two;
  logic [1:0]            pointer;
  logic [1:0]            pick;
  logic                  found;
  logic                  pop_words;
  logic                  two_words;
  logic                  last_words;
  logic [7:0]            pick_remain;
  logic [3:0]            others_empty;

  // ITEM QUEUE
  logic                  item_push;
  logic [42:0]           item_next;
  logic                  item_room;
  logic [2:0]            item_count;

  // END-OF-EVENT ENTRIES
  always_comb begin
    end_total = '0;
    for (int d = 0; d < 4; d++) begin
      end_count[d] = q_end[d][7:0];
      end_queue_overflow[d] = q_end[d][8];
      end_cell_overflow[d] = q_end[d][9];
      end_total = end_total + {2'b00, q_end[d][7:0]};
    end
  end

  assign end_trailer = {end_total, end_queue_overflow, end_cell_overflow};

  // The entries are taken from all four columns at once. q_end_ready is a
  // flop, so the cycle after a take still shows the old entries: skip it.
  assign record0_done = record0_valid && (record0_remain == '0);
  assign retire = record0_done && item_room;
  assign load = (&q_end_valid) && !end_taken && (!record1_valid || retire);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      end_taken <= 1'b0;
    end else begin
      end_taken <= load;
    end
  end

  assign q_end_ready = {4{end_taken}};

  // WORDS LEFT PER COLUMN
  // With no event running, every word that a column shows ahead of its
  // end-of-event entry belongs to the next event, so it is taken before the
  // entries of all four columns have arrived.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      if (record0_valid) begin
        count_known[d] = 1'b1;
        remain_zero[d] = (record0_remain[d] == 8'd0);
        remain_one[d] = (record0_remain[d] == 8'd1);
      end else begin
        count_known[d] = q_end_valid[d];
        remain_zero[d] = (end_count[d] == early[d]);
        remain_one[d] = (end_count[d] == early_plus_one[d]);
      end
    end
  end

  // ROUND-ROBIN CHOICE
  // A column popped in this cycle shows its next words only after the pop
  // edge, so it waits one cycle before it is eligible again.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      if (count_known[d]) begin
        eligible[d] = !remain_zero[d]
                    && (q_pop[d] == 2'b00)
                    && ((q_valid[d] == 2'b11) || (q_valid[d][0] && remain_one[d]));
        take_two[d] = !remain_one[d];
      end else begin
        eligible[d] = (q_pop[d] == 2'b00) && q_valid[d][0];
        take_two[d] = q_valid[d][1];
      end
    end
  end

  always_comb begin
    pick = pointer;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!found && eligible[2'(pointer + offset)]) begin
        pick = 2'(pointer + offset);
        found = 1'b1;
      end
    end
  end

  assign pick_remain = record0_remain[pick];
  assign two_words = take_two[pick];
  assign pop_words = found && item_room;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      others_empty[d] = (record0_remain[d] == 8'd0) || (2'(d) == pick);
      if (pop_words && pick == 2'(d)) begin
        popped[d] = two_words ? 8'd2 : 8'd1;
      end else begin
        popped[d] = 8'd0;
      end
    end
  end

  assign last_words = record0_valid && (&others_empty) && (pick_remain == popped[pick]);

  // ITEM
  always_comb begin
    if (pop_words) begin
      item_next = {1'b0, last_words, two_words, pick, q_data[pick]};
    end else if (record0_valid) begin
      item_next = {1'b1, 1'b0, 1'b0, 2'b00, 20'd0, record0_trailer};
    end else begin
      item_next = {1'b1, 1'b0, 1'b0, 2'b00, 20'd0, end_trailer};
    end
  end

  // An event whose words were all taken early ends at the edge that takes
  // its end-of-event entries, without passing through record 0.
  assign load_done = load && !record0_valid && !pop_words && (&remain_zero) && item_room;
  assign item_push = pop_words || retire || load_done;

  flop_fifo #(
    .WIDTH         (43),
    .ADDRESS_WIDTH (2)
  ) u_items (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (item_push),
    .push_data (item_next),
    .pop       (item_read),
    .head      (item),
    .count     (item_count)
  );

  assign item_valid = (item_count != 3'd0);
  assign item_room = !item_count[2];

  // POPS AND POINTER
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      q_pop <= '0;
      pointer <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        q_pop[d] <= {popped[d][1], popped[d] != 8'd0};
      end
      if (pop_words) begin
        pointer <= pick;
      end
    end
  end

  // EARLY COUNTS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
      early_plus_one <= {4{8'd1}};
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (record0_valid || load) begin
          early[d] <= 8'd0;
          early_plus_one[d] <= 8'd1;
        end else if (popped[d] != 8'd0) begin
          early[d] <= early[d] + popped[d];
          early_plus_one[d] <= early_plus_one[d] + popped[d];
        end
      end
    end
  end

  // RECORDS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      record0_valid <= 1'b0;
      record0_remain <= '0;
      record0_trailer <= '0;
      record1_valid <= 1'b0;
      record1_count <= '0;
      record1_trailer <= '0;
    end else begin
      if (retire) begin
        if (record1_valid) begin
          record0_remain <= record1_count;
          record0_trailer <= record1_trailer;
        end else begin
          record0_remain <= end_count;
          record0_trailer <= end_trailer;
        end
        record0_valid <= record1_valid || load;
        record1_valid <= record1_valid && load;
        if (load) begin
          record1_count <= end_count;
          record1_trailer <= end_trailer;
        end
      end else if (load && !record0_valid) begin
        record0_valid <= !load_done;
        for (int d = 0; d < 4; d++) begin
          record0_remain[d] <= end_count[d] - early[d] - popped[d];
        end
        record0_trailer <= end_trailer;
      end else begin
        if (load) begin
          record1_valid <= 1'b1;
          record1_count <= end_count;
          record1_trailer <= end_trailer;
        end
        if (pop_words) begin
          record0_remain[pick] <= pick_remain - popped[pick];
        end
      end
    end
  end

endmodule
