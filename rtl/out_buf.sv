// 512-beat output buffer in two single-port SRAMs, with bypass and output skid.
module out_buf (
  input  logic        clk_core,
  input  logic        rst_n,

  // BEATS FROM THE FORMATTER
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // EVENT OUTPUT
  output logic        evt_valid_o,
  output logic [63:0] evt_data_o,
  input  logic        evt_ready_i
);

  // WRITE BUFFER
  logic [63:0] write_buffer [2];
  logic [1:0]  write_count;
  logic        write_head;
  logic        write_tail;
  logic        write_valid;
  logic [63:0] write_beat;
  logic        write_push;
  logic        write_pop;

  // STORE
  logic [9:0]  stored;
  logic [8:0]  store_write_address;
  logic [8:0]  store_read_address;
  logic        store_write_wanted;
  logic        store_write;
  logic        store_read;
  logic        read_stage1_valid;
  logic        read_stage1_bank;
  logic        read_stage2_valid;
  logic        read_stage2_bank;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_data [2];
  logic [63:0] capture [2];

  // READ QUEUE
  logic [63:0] read_head;
  logic        read_valid;
  logic [2:0]  read_count;
  logic        read_pop;
  logic [2:0]  read_credit;

  // SKID
  logic        empty;
  logic        bypass;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_push;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        main_load;

  // WRITE BUFFER
  // in_ready comes from the count register, so no path from the buffer's
  // decisions reaches the formatter in the same cycle.
  assign in_ready = (write_count != 2'd2);
  assign write_push = in_valid && in_ready;
  assign write_valid = (write_count != 2'd0);
  assign write_beat = write_buffer[write_head];
  assign write_pop = bypass || store_write;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_head <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      if (write_push) begin
        write_tail <= !write_tail;
      end
      if (write_pop) begin
        write_head <= !write_head;
      end
      if (write_push && !write_pop) begin
        write_count <= write_count + 2'd1;
      end else if (write_pop && !write_push) begin
        write_count <= write_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_push) begin
      write_buffer[write_tail] <= in_data;
    end
  end

  // BYPASS
  // The store counts as empty only with nothing stored, no read in flight
  // and the read queue empty, so a bypassed beat never overtakes.
  assign empty = (stored == 10'd0) && !read_stage1_valid && !read_stage2_valid && !read_valid;
  assign bypass = empty && write_valid && !spare_valid;

  // READ ISSUE
  // Credit covers the read queue and both stages in flight, so a captured
  // beat always finds room in the read queue.
  assign read_credit = read_count + {2'b00, read_stage1_valid} + {2'b00, read_stage2_valid};
  assign store_read = (stored != 10'd0) && (read_credit < 3'd4);

  // WRITE ISSUE
  // Beat address bit 0 selects the bank, so reads and writes alternate
  // between the banks. A read wins a bank conflict, the write waits a cycle.
  assign store_write_wanted = write_valid && !bypass && (stored != 10'd512);
  assign store_write = store_write_wanted && !(store_read && (store_read_address[0] == store_write_address[0]));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      store_write_address <= '0;
      store_read_address <= '0;
      read_stage1_valid <= 1'b0;
      read_stage1_bank <= 1'b0;
      read_stage2_valid <= 1'b0;
      read_stage2_bank <= 1'b0;
    end else begin
      if (store_write) begin
        store_write_address <= store_write_address + 9'd1;
      end
      if (store_read) begin
        store_read_address <= store_read_address + 9'd1;
      end
      if (store_write && !store_read) begin
        stored <= stored + 10'd1;
      end else if (store_read && !store_write) begin
        stored <= stored - 10'd1;
      end
      read_stage1_valid <= store_read;
      read_stage1_bank <= store_read_address[0];
      read_stage2_valid <= read_stage1_valid;
      read_stage2_bank <= read_stage1_bank;
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = store_write && (store_write_address[0] == 1'(b));
    assign bank_read[b] = store_read && (store_read_address[0] == 1'(b));
    assign bank_enable[b] = bank_write[b] || bank_read[b];
    assign bank_address[b] = bank_write[b] ? store_write_address[8:1] : store_read_address[8:1];

    sram_1p_256x64 u_sram (
      .clk        (clk_core),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .read       (bank_read[b]),
      .address    (bank_address[b]),
      .write_data (write_beat),
      .read_data  (bank_data[b])
    );

    // The macro's clock-to-output leaves no room for logic in front of
    // this register. The macro holds its output between reads, so the
    // register loads every cycle.
    always_ff @(posedge clk_core) begin
      capture[b] <= bank_data[b];
    end
  end

  // READ QUEUE
  flop_fifo #(
    .WIDTH         (64),
    .ADDRESS_WIDTH (2)
  ) u_read_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (read_stage2_valid),
    .push_data (capture[read_stage2_bank]),
    .pop       (read_pop),
    .head      (read_head),
    .count     (read_count)
  );

  assign read_valid = (read_count != 3'd0);

  // SKID INPUT
  assign skid_valid = read_valid || bypass;
  assign skid_data = read_valid ? read_head : write_beat;
  assign skid_push = skid_valid && !spare_valid;
  assign read_pop = read_valid && !spare_valid;

  // OUTPUT SKID
  // evt_ready_i only enables the output register and sets the spare's valid
  // bit. The spare copies every incoming beat while it is free, so its 64
  // data enables do not wait for evt_ready_i.
  assign main_load = !evt_valid_o || evt_ready_i;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid_o <= 1'b0;
      evt_data_o <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else begin
      if (!spare_valid) begin
        spare_data <= skid_data;
      end
      if (main_load) begin
        evt_valid_o <= spare_valid || skid_push;
        if (spare_valid) begin
          evt_data_o <= spare_data;
        end else if (skid_push) begin
          evt_data_o <= skid_data;
        end
        spare_valid <= 1'b0;
      end else if (skid_push) begin
        spare_valid <= 1'b1;
      end
    end
  end

endmodule
