// Trigger service, expiry, overrun and flush control in the core domain.
module trig_ctrl (
  input  logic        clk_core,
  input  logic        rst_n,

  // TRIGGER FIFO
  input  logic        fifo_not_empty,
  input  logic [32:0] fifo_head,
  output logic        fifo_read,

  // CROSSING COUNT
  input  logic [7:0]  bx_count,
  input  logic        bx_tick,
  input  logic        bx_in_reset,

  // CONFIGURATION
  input  logic [7:0]  cfg_latency,

  // COLUMNS
  input  logic [3:0]  trig_ready,
  output logic        trig_valid,
  output logic [7:0]  trig_ts,
  output logic        trig_skip,
  output logic [7:0]  exp_ts,
  output logic        exp_step,
  output logic        hit_block,
  output logic        flush,

  // HEADER QUEUE
  input  logic        header_room,
  output logic        header_write,
  output logic [42:0] header_data,   // restart cover, number, timestamp, refused, TR, OV, latency

  // CROSSING DOMAIN
  output logic        overrun,
  output logic        flush_busy
);

  typedef enum logic [1:0] {
    MODE_RESTART,
    MODE_RUN,
    MODE_FLUSH
  } mode_t;

  localparam logic [9:0] LAG_GUARD = 10'd240;

  mode_t       mode;
  logic [2:0]  restart_count;
  logic        restart_done;
  logic [3:0]  overrun_age;
  logic [7:0]  latency;
  logic [7:0]  latency_clamped;
  logic [9:0]  lag;
  logic        lag_room;
  logic [7:0]  expiry_candidate;
  logic [7:0]  expiry_raw_candidate;
  logic        step;
  logic        service_blocks;
  logic        head_blocks;
  logic        in_service;
  logic [1:0]  service_guard;
  logic [7:0]  service_ts;
  logic        service_hold;
  logic        columns_ready;
  logic        pop;
  logic        skip;
  logic        served_in_flush;
  logic [15:0] head_number;
  logic [7:0]  head_raw;
  logic [7:0]  head_refused;
  logic        head_marked;
  logic [7:0]  head_ts;
  logic        nothing_pending;
  logic        restart_cover;
  logic [7:0]  restart_ts;
  logic [10:0] cut_room;
  logic [7:0]  cut_low;
  logic [7:0]  cut_high;
  logic        cut_above_low;
  logic        cut_below_high;
  logic        cut_wraps;
  logic        head_expired;
  logic        latency_cut;

  // HEAD ENTRY
  assign head_number = fifo_head[32:17];
  assign head_raw = fifo_head[16:9];
  assign head_refused = fifo_head[8:1];
  assign head_marked = fifo_head[0];
  assign head_ts = head_raw - latency;

  // ACTIVE LATENCY
  always_comb begin
    if (cfg_latency < 8'd17) begin
      latency_clamped = 8'd17;
    end else if (cfg_latency > 8'd200) begin
      latency_clamped = 8'd200;
    end else begin
      latency_clamped = cfg_latency;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 8'd20;
    end else begin
      latency <= latency_clamped;
    end
  end

  // POP
  assign columns_ready = &trig_ready;
  assign served_in_flush = (mode == MODE_FLUSH);
  assign pop = fifo_not_empty && !in_service && columns_ready && header_room && (mode != MODE_RESTART);
  assign skip = head_marked || served_in_flush;
  assign fifo_read = pop;
  assign header_write = pop;
  assign header_data = {restart_cover || latency_cut, head_number, head_ts, head_refused, served_in_flush, head_marked, latency};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_ts <= '0;
      trig_skip <= 1'b0;
    end else begin
      trig_valid <= pop;
      if (pop) begin
        trig_ts <= head_ts;
        trig_skip <= skip;
      end
    end
  end

  // TRIGGER IN SERVICE
  // trig_ready is ignored for two cycles after trig_valid, because the
  // columns lower it only once their trigger register has taken the trigger.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_service <= 1'b0;
      service_guard <= '0;
      service_ts <= '0;
      service_hold <= 1'b0;
    end else if (pop) begin
      in_service <= 1'b1;
      service_guard <= 2'd2;
      service_ts <= head_ts;
      service_hold <= !skip;
    end else if (in_service) begin
      if (service_guard != 2'd0) begin
        service_guard <= service_guard - 2'd1;
      end else if (columns_ready) begin
        in_service <= 1'b0;
      end
    end
  end

  // EXPIRY STEP
  // The head is compared by its raw count, so that no subtraction follows
  // the FIFO's read multiplexer. A marked head holds the expiry as well,
  // unless the overrun is running: unmarked triggers may follow the marked
  // ones captured just after it. lag takes a step one cycle late, so a step
  // in flight counts against the room.
  assign expiry_candidate = exp_ts + 8'd1;
  assign expiry_raw_candidate = expiry_candidate + latency;
  assign lag_room = lag > ({2'b00, latency} + 10'd2 + {9'd0, exp_step});
  assign service_blocks = in_service && service_hold && (expiry_candidate == service_ts);
  assign head_blocks = fifo_not_empty && !(head_marked && overrun) && (expiry_raw_candidate == head_raw);
  assign step = (mode == MODE_RUN) && lag_room && !service_blocks && !head_blocks;

  // EXPIRY AND LAG
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      exp_ts <= '0;
      exp_step <= 1'b0;
      lag <= '0;
      hit_block <= 1'b0;
    end else begin
      exp_step <= step;
      if (restart_done) begin
        exp_ts <= bx_count - latency - 8'd2;
        lag <= {2'b00, latency} + 10'd2;
        hit_block <= 1'b0;
      end else begin
        // The block holds until the restart even after the lag falls back
        // under the guard, since the restart drops any hit taken meanwhile.
        if (mode == MODE_RUN && lag > LAG_GUARD) begin
          hit_block <= 1'b1;
        end
        if (step) begin
          exp_ts <= expiry_candidate;
        end
        if (bx_tick && !exp_step && lag != 10'h3ff) begin
          lag <= lag + 10'd1;
        end else if (exp_step && !bx_tick) begin
          lag <= lag - 10'd1;
        end
      end
    end
  end

  // LATENCY CUT
  // A trigger whose timestamp has already expired when it is served can only
  // follow a latency rise, and its event carries cell overflow in every
  // column. It has expired when its raw count lies in the circular window
  // from count - bx_tick + 2 up to E + latency. Raw counts below the window
  // belong to triggers that have not expired, and those above it are newer
  // than the count. The lower bound equals E + lag - exp_step + 2, because the
  // lag is count - E with the tick and the step in flight, and the count
  // gives it with less logic. Only two comparisons and a majority follow the
  // FIFO's read multiplexer. With the lag at least 254 above the latency the
  // window is E + latency alone, and below the latency it is every count. The
  // window holds every expired trigger served within 254 crossings of its
  // capture.
  assign cut_room = {1'b0, lag} - {10'd0, exp_step} - {3'd0, latency};
  assign cut_high = exp_ts + latency;
  assign cut_low = bx_count - {7'd0, bx_tick} + 8'd2;
  assign cut_wraps = cut_low > cut_high;
  assign cut_above_low = head_raw >= cut_low;
  assign cut_below_high = head_raw <= cut_high;
  assign head_expired = cut_room[10]
                     || (head_raw == cut_high)
                     || (($signed(cut_room) <= 11'sd253)
                         && ((cut_above_low && cut_below_high) || (cut_above_low && cut_wraps) || (cut_below_high && cut_wraps)));
  assign latency_cut = head_expired && !skip;

  // RESTART COVER
  // The count follows while flush is high, so it ends on the newest crossing
  // whose hits the restart can have dropped. Events popped until that
  // crossing expires carry cell overflow in every column.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      restart_cover <= 1'b1;
      restart_ts <= '0;
    end else if (flush) begin
      restart_cover <= 1'b1;
      restart_ts <= bx_count;
    end else if (exp_step && exp_ts == restart_ts) begin
      restart_cover <= 1'b0;
    end
  end

  // MODE
  assign nothing_pending = !fifo_not_empty && !in_service;
  assign restart_done = (mode == MODE_RESTART) && (restart_count == 3'd7);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_RESTART;
      restart_count <= '0;
      flush_busy <= 1'b0;
      overrun <= 1'b0;
      overrun_age <= '0;
      flush <= 1'b1;
    end else begin
      // A trigger that matches hits ends before the flush drops them.
      flush <= (mode == MODE_RESTART) || (mode == MODE_FLUSH && !(in_service && service_hold));
      if (bx_in_reset && mode != MODE_FLUSH) begin
        mode <= MODE_FLUSH;
        flush_busy <= 1'b1;
        overrun <= 1'b0;
      end else begin
        case (mode)
          MODE_RESTART: begin
            restart_count <= restart_count + 3'd1;
            if (restart_done) begin
              mode <= MODE_RUN;
              flush_busy <= 1'b0;
            end
          end
          MODE_RUN: begin
            // The overrun lasts at least sixteen cycles, so that every
            // trigger captured before clk_bx saw it is visible here first.
            if (overrun && overrun_age == 4'hf && nothing_pending) begin
              mode <= MODE_RESTART;
              restart_count <= '0;
              overrun <= 1'b0;
            end else if (overrun) begin
              if (overrun_age != 4'hf) begin
                overrun_age <= overrun_age + 4'd1;
              end
            end else if (lag > LAG_GUARD) begin
              overrun <= 1'b1;
              overrun_age <= '0;
            end
          end
          default: begin
            if (!bx_in_reset && nothing_pending) begin
              mode <= MODE_RESTART;
              restart_count <= '0;
            end
          end
        endcase
      end
    end
  end

endmodule
