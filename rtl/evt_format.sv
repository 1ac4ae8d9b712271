// Event formatter: header beat, hit beats two hits each, trailer beat.
module evt_format (
  input  logic        clk_core,
  input  logic        rst_n,

  // HEADERS FROM TRIGGER CONTROL
  input  logic        header_write,
  input  logic [42:0] header_data,   // restart cover, then the header fields
  output logic        header_room,

  // ITEMS FROM THE MERGE
  input  logic        item_valid,
  input  logic [42:0] item,
  output logic        item_read,

  // BEATS TO THE OUTPUT BUFFER
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_ready
);

  logic [42:0] header;
  logic        header_valid;
  logic        header_read;
  logic [2:0]  header_count;
  logic        in_event;
  logic [15:0] number;
  logic        restart_cover;
  logic        hold_valid;
  logic [31:0] hold_hit;
  logic        advance;
  logic        emit;
  logic [63:0] beat_next;
  logic        hold_valid_next;
  logic [31:0] hold_hit_next;
  logic        item_end;
  logic        item_last;
  logic        item_two;
  logic [1:0]  item_column;
  logic [31:0] hit_first;
  logic [31:0] hit_second;
  logic [17:0] trailer;

  // HEADER QUEUE
  flop_fifo #(
    .WIDTH         (43),
    .ADDRESS_WIDTH (2)
  ) u_headers (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (header_write),
    .push_data (header_data),
    .pop       (header_read),
    .head      (header),
    .count     (header_count)
  );

  assign header_valid = (header_count != 3'd0);
  assign header_room = !header_count[2];

  // ITEM FIELDS
  assign item_end = item[42];
  assign item_last = item[41];
  assign item_two = item[40];
  assign item_column = item[39:38];
  assign hit_first = {2'b10, item_column, item[18:0], 9'd0};
  assign hit_second = {2'b10, item_column, item[37:19], 9'd0};
  assign trailer = {item[17:4], item[3:0] | {4{restart_cover}}};

  // NEXT BEAT
  // The output register moves on when it is empty or the buffer takes it.
  assign advance = !beat_valid || beat_ready;

  always_comb begin
    emit = 1'b0;
    beat_next = '0;
    header_read = 1'b0;
    item_read = 1'b0;
    hold_valid_next = hold_valid;
    hold_hit_next = hold_hit;
    if (advance) begin
      if (!in_event) begin
        if (header_valid) begin
          emit = 1'b1;
          beat_next = {2'b11, header[41:0], 20'd0};
          header_read = 1'b1;
        end
      end else if (item_valid) begin
        if (item_end) begin
          emit = 1'b1;
          if (hold_valid) begin
            beat_next = {hold_hit, 32'd0};
            hold_valid_next = 1'b0;
          end else begin
            beat_next = {2'b01, number, trailer, 28'd0};
            item_read = 1'b1;
          end
        end else if (hold_valid) begin
          emit = 1'b1;
          beat_next = {hold_hit, hit_first};
          item_read = 1'b1;
          hold_valid_next = item_two;
          hold_hit_next = hit_second;
        end else if (item_two) begin
          emit = 1'b1;
          beat_next = {hit_first, hit_second};
          item_read = 1'b1;
        end else if (item_last) begin
          emit = 1'b1;
          beat_next = {hit_first, 32'd0};
          item_read = 1'b1;
        end else begin
          item_read = 1'b1;
          hold_valid_next = 1'b1;
          hold_hit_next = hit_first;
        end
      end
    end
  end

  // STATE AND OUTPUT REGISTER
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
      number <= '0;
      restart_cover <= 1'b0;
      hold_valid <= 1'b0;
      hold_hit <= '0;
      beat_valid <= 1'b0;
      beat_data <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      hold_hit <= hold_hit_next;
      if (header_read) begin
        in_event <= 1'b1;
        number <= header[41:26];
        restart_cover <= header[42];
      end else if (item_read && item_end) begin
        in_event <= 1'b0;
      end
      if (advance) begin
        beat_valid <= emit;
      end
      if (emit) begin
        beat_data <= beat_next;
      end
    end
  end

endmodule
