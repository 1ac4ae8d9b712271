// Column hit queue of 512 words in two interleaved banks, delivering two words per cycle.
module dcol_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [18:0] word,
  output logic        full,
  output logic [37:0] q_data,
  output logic [1:0]  q_valid,
  input  logic [1:0]  q_pop
);

  localparam int BUFFER_WORDS = 6;
  localparam int QUEUE_WORDS  = 512;

  // OCCUPANCY

  logic [9:0]  held;            // words anywhere in the queue
  logic [9:0]  stored;          // words in the banks not yet read
  logic [1:0]  pop_count;
  logic        accept;
  logic        write;
  logic        bypass;
  logic [1:0]  read_count;
  logic [9:0]  held_next;

  assign pop_count = {1'b0, q_pop[0]} + {1'b0, q_pop[1]};
  assign accept    = push & ~full;
  assign write     = accept & ~bypass;
  assign held_next = held + {9'd0, accept} - {8'd0, pop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held   <= '0;
      full   <= 1'b0;
      stored <= '0;
    end else begin
      held   <= held_next;
      full   <= (held_next == 10'(QUEUE_WORDS));
      stored <= stored + {9'd0, write} - {8'd0, read_count};
    end
  end

  // READ SCHEDULE

  // Reads are issued only when the words still on their way (macro access and capture) and the
  // new ones fit the buffer after this cycle's pop, so the capture register never has to hold.
  // The free count keeps that sum in a register, off the path from the buffer count.
  logic [1:0]  fetch_count;     // words the banks read at the last edge
  logic        fetch_bank;
  logic [1:0]  capture_count;
  logic        capture_bank;
  logic [2:0]  buffer_count;
  logic [2:0]  free;            // buffer entries not yet promised to a word
  logic [3:0]  room;
  logic        in_flight;
  logic        read_bank;       // bank of the oldest stored word

  assign room = {1'b0, free} + {2'd0, pop_count};

  always_comb begin
    if ((stored >= 10'd2) & (room >= 4'd2)) begin
      read_count = 2'd2;
    end else if ((stored != 10'd0) & (room != 4'd0)) begin
      read_count = 2'd1;
    end else begin
      read_count = 2'd0;
    end
  end

  assign in_flight = (fetch_count != 2'd0) | (capture_count != 2'd0);
  assign bypass    = push & ~full & (stored == 10'd0) & ~in_flight & (room != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 3'(BUFFER_WORDS);
    end else begin
      free <= 3'(room - {2'd0, read_count} - {3'd0, bypass});
    end
  end

  // BANKS

  logic [8:0]  write_address;
  logic [7:0]  read_row0;
  logic [7:0]  read_row1;
  logic        read_enable0;
  logic        read_enable1;
  logic        write_enable0;
  logic        write_enable1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data0;          // words use bits 18:0
  logic [31:0] read_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_enable0  = (read_count == 2'd2) | ((read_count == 2'd1) & ~read_bank);
  assign read_enable1  = (read_count == 2'd2) | ((read_count == 2'd1) & read_bank);
  assign write_enable0 = write & ~write_address[0];
  assign write_enable1 = write & write_address[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_row0     <= '0;
      read_row1     <= '0;
      read_bank     <= 1'b0;
      fetch_count   <= '0;
      fetch_bank    <= 1'b0;
    end else begin
      write_address <= write_address + {8'd0, write};
      read_row0     <= read_row0 + {7'd0, read_enable0};
      read_row1     <= read_row1 + {7'd0, read_enable1};
      read_bank     <= read_bank ^ read_count[0];
      fetch_count   <= read_count;
      fetch_bank    <= read_bank;
    end
  end

  sram_2p_256x32 u_bank0 (
    .clk          (clk),
    .write_enable (write_enable0),
    .write_addr   (write_address[8:1]),
    .write_data   ({13'd0, word}),
    .read_enable  (read_enable0),
    .read_addr    (read_row0),
    .read_data    (read_data0)
  );

  sram_2p_256x32 u_bank1 (
    .clk          (clk),
    .write_enable (write_enable1),
    .write_addr   (write_address[8:1]),
    .write_data   ({13'd0, word}),
    .read_enable  (read_enable1),
    .read_addr    (read_row1),
    .read_data    (read_data1)
  );

  // CAPTURE

  // The macro output arrives late in the cycle, so it goes straight into flops at the macro pins.
  logic [18:0] capture_data0;
  logic [18:0] capture_data1;
  logic        after_reset;     // high until the first edge after reset
  logic        capture_enable;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
      capture_bank  <= 1'b0;
      after_reset   <= 1'b1;
    end else begin
      capture_count <= fetch_count;
      capture_bank  <= fetch_bank;
      after_reset   <= 1'b0;
    end
  end

  // A macro output changes only at an edge that reads the macro, so the capture register needs
  // the edge after each read. It takes the first edge after reset as well, because the reset
  // clears the register but not the macro output.
  assign capture_enable = (fetch_count != 2'd0) | after_reset;

  cg_cell u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_mode),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data0 <= '0;
      capture_data1 <= '0;
    end else begin
      capture_data0 <= read_data0[18:0];
      capture_data1 <= read_data1[18:0];
    end
  end

  // PREFETCH BUFFER

  // Entries 0 and 1 are the output words.
  logic [1:0]                         arrive_count;
  logic [18:0]                        arrive0;
  logic [18:0]                        arrive1;
  logic [BUFFER_WORDS-1:0][18:0]      buffer;
  logic [BUFFER_WORDS-1:0][18:0]      buffer_next;
  logic [2:0]                         buffer_count_next;
  logic                               buffer_enable;
  logic                               buffer_clk;

  assign arrive_count = bypass ? 2'd1 : capture_count;
  assign arrive0      = bypass ? word : (capture_bank ? capture_data1 : capture_data0);
  assign arrive1      = capture_bank ? capture_data0 : capture_data1;

  assign buffer_count_next = buffer_count - {1'b0, pop_count} + {1'b0, arrive_count};

  for (genvar entry = 0; entry < BUFFER_WORDS; entry++) begin : g_entry
    logic [3:0]  source;
    logic [18:0] shifted;

    assign source = 4'(entry) + {2'd0, pop_count};

    if (entry + 2 < BUFFER_WORDS) begin : g_shift_two
      always_comb begin
        case (pop_count)
          2'd1:    shifted = buffer[entry+1];
          2'd2:    shifted = buffer[entry+2];
          default: shifted = buffer[entry];
        endcase
      end
    end else if (entry + 1 < BUFFER_WORDS) begin : g_shift_one
      assign shifted = (pop_count == 2'd1) ? buffer[entry+1] : buffer[entry];
    end else begin : g_shift_none
      assign shifted = buffer[entry];
    end

    always_comb begin
      if (source < {1'b0, buffer_count}) begin
        buffer_next[entry] = shifted;
      end else if ((source == {1'b0, buffer_count}) & (arrive_count != 2'd0)) begin
        buffer_next[entry] = arrive0;
      end else if ((source == {1'b0, buffer_count} + 4'd1) & (arrive_count == 2'd2)) begin
        buffer_next[entry] = arrive1;
      end else begin
        buffer_next[entry] = buffer[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      q_valid      <= '0;
    end else begin
      buffer_count <= buffer_count_next;
      q_valid      <= {buffer_count_next >= 3'd2, buffer_count_next != 3'd0};
    end
  end

  // The entries hold unless a word is popped or arrives.
  assign buffer_enable = (q_pop != 2'b00) | push | (capture_count != 2'd0);

  cg_cell u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (test_mode),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= buffer_next;
    end
  end

  assign q_data = {buffer[1], buffer[0]};

  // CHECKS

  // The banks have no conflict handling, and only stored words are read, so a bank never reads
  // the row it writes in the same cycle.
  assert property (@(posedge clk) !(write_enable0 & read_enable0 & (write_address[8:1] == read_row0)));
  assert property (@(posedge clk) !(write_enable1 & read_enable1 & (write_address[8:1] == read_row1)));

endmodule
