package dcb_tb_pkg;

  // SPECIFICATION FIGURES
  localparam real CROSSING_NS = 25.0;
  localparam real RING_NS = 100.0;
  localparam int  PIXELS = 512;
  localparam int  COLUMNS = 4;
  localparam int  HIT_SLOTS = 2;
  localparam int  FIFO_DEPTH = 16;
  localparam int  QUEUE_WORDS = 512;
  localparam int  OUT_BEATS = 520;
  localparam int  NUMBERS = 65536;         // trigger numbers wrap here
  localparam int  CHAIN_BITS = 524;
  localparam int  LATENCY_RESET = 20;
  localparam int  LATENCY_MIN = 17;
  localparam int  LATENCY_MAX = 200;
  localparam int  OVERRUN_GUARD = 240;
  localparam int  REFUSED_MAX = 255;
  localparam int  TOT_MAX = 15;
  localparam int  HANDSHAKE_RING_CYCLES = 8;
  localparam int  LATENCY_BOUND = 19;      // trigger to first hit beat, uncontended
  localparam int  LATENCY_PATH = 14;       // the same through both bypasses
  localparam int  BURST_RATE_MIN = 1800;   // hits per 1,000 cycles in a burst window

  // stamp of a rising edge by its delay after the last clk_bx edge
  localparam real STAMP_EARLY_NS = 6.5;    // below: the previous count
  localparam real STAMP_LATE_NS = 15.5;    // from here: the current count

  // ALLOWANCES
  localparam real BX_SYNC_NS = 100.0;      // a reset or status seen in clk_bx
  localparam int  SYNC_CYCLES = 4;         // a flag or pointer seen in clk_core
  localparam int  EXPIRY_SLACK = 4;        // crossings expiry may trail count - latency - 2
  localparam int  OVERRUN_MARGIN = 4;      // crossings around the 240 guard
  localparam int  OVERRUN_TAIL = 8;        // crossings capture may see an overrun late
  localparam int  COV_HOLD = 512;          // crossings a kept cell overflow may stay visible

  localparam int NO = 0;
  localparam int MAYBE = 1;
  localparam int YES = 2;

  localparam real NEVER = 1.0e18;

  // why a pixel of a planned crossing must stay out of its event
  localparam int ABSENT_MASKED = 0;      // masked when it rose
  localparam int ABSENT_DISABLED = 1;    // its column disabled when it rose and when served
  localparam int ABSENT_STORED = 2;      // stored, then its column disabled before the trigger
  localparam int ABSENT_ENABLED = 3;     // rose while disabled, its column enabled before the trigger
  localparam int ABSENT_KINDS = 4;
  localparam int GROUPS = 8;

  function automatic int clamp_latency(int value);
    if (value < LATENCY_MIN)
      return LATENCY_MIN;
    if (value > LATENCY_MAX)
      return LATENCY_MAX;
    return value;
  endfunction

  function automatic int pixel_of(int column, int row, int side);
    return 128 * column + 2 * row + side;
  endfunction

  // RECORDS
  class interval_rec;
    real fall;
    real rise;
    function new(real fall_ns);
      fall = fall_ns;
      rise = NEVER;
    endfunction
  endclass

  class config_rec;
    real t_min;
    real t_max;
    bit  certain;
    bit [511:0] mask;
    int  latency;
    bit [3:0] enable;
    bit  reset_values;   // set by the core reset, not by a load

    function bit blocks(int pixel);
      return mask[pixel] || !enable[pixel / 128];
    endfunction
  endclass

  class pulse_rec;
    int  pixel;
    real rise;
    real fall;
    int  epoch;
    int  stored;
    int  cov_drop;
    longint stamp_lo;
    longint stamp_hi;
    int  reader;        // event that reported it, or -1
    real read_time;     // beat that carried it out
  endclass

  class trig_rec;
    int  edge_index;
    real time_ns;
    int  epoch;
  endclass

  class event_rec;
    int  number;
    int  ts8;
    int  refused;
    bit  timing_reset;
    bit  overrun;
    int  latency;
    int  trig;
    int  epoch;
    longint raw_abs;
    longint ts_abs;
    real t_capture;
    real t_header;
    real t_trailer;
    real pop_min;
    bit  tr_may;
    int  pixel_hits[$];
    int  tot_hits[$];
    real time_hits[$];
    int  column_hits[COLUMNS];
    int  potential[COLUMNS];
    int  word_columns[$];   // column of each hit word, in delivery order
    bit  queued;            // every word queued before the merge reached it
    bit [3:0] cov;
    int  cut;               // NO, MAYBE or YES: the latency cut may or must flag it
    bit  cut_flagged;       // every cell overflow bit and no hit, with the cut possible
    int  required_hits;
  endclass

  // A crossing whose hits the bench knows in full, and the event that its
  // trigger must give.
  class plan_rec;
    string name;
    int  hit_edge;          // clk_bx edge that starts the crossing
    int  latency;
    int  length[int];       // pixel to deliver: its pulse in crossings
    int  absent[int];       // pixel to leave out: ABSENT_*
    int  event_index = -1;
  endclass

  // CHECKER
  class dcb_checker;
    real core_ns;
    real bx_phase_ns;
    int  failures;
    int  failure_limit = 40;
    bit  verbose = 0;
    string test_name;

    real bx_edge_time[$];
    interval_rec core_resets[$];
    interval_rec bx_resets[$];
    interval_rec ring_resets[$];
    config_rec configs[$];
    pulse_rec pulses[$];
    int  pair_pulses[PIXELS / 2][$];
    int  cov_pulses[COLUMNS][$];
    trig_rec trigs[$];
    event_rec events[$];
    int  overrun_at[$];      // events flagged OV
    real ready_changes[$];   // times where evt_ready_i toggles, starting high
    bit  ready_level;

    int  epoch_offset[$];    // counter offset of each epoch, learned from its first event
    int  epoch_fall_edge[$];
    int  epoch_release_edge[$];
    bit  epoch_known[$];

    int  last_trig;          // last trigger matched to an event
    int  overrun_events;
    int  timing_reset_events;
    int  queue_overflow_events;
    int  cell_overflow_events;
    int  refused_peak;
    int  number_wraps;
    int  merge_last;         // column that gave the last hit word
    bit  queued_edges[int];  // trigger edges of events queued whole before the merge
    int  order_checked;
    int  beats;              // beats taken so far
    int  queued_beat;        // beats in front of the first event queued ahead
    int  next_eval;          // pulses before this index are evaluated
    event_rec current;
    int  beats_in_event;
    int  hits_in_event;
    int  last_row_side[COLUMNS];
    bit  pending_odd;

    // latency cut figures of a case, from cut_tally
    int  tally_total[3];
    int  tally_flagged[3];
    int  tally_hits;
    int  tally_required;
    longint tally_first_raw;
    longint tally_last_raw;

    // planned events, by the clk_bx edge that samples their trigger
    plan_rec plans[int];
    int  plans_made = 0;
    int  plans_checked = 0;
    int  plan_hits = 0;
    int  plan_absent = 0;
    int  absent_checked[ABSENT_KINDS][COLUMNS][GROUPS][2];

    function new(real core_period_ns, real bx_phase);
      core_ns = core_period_ns;
      bx_phase_ns = bx_phase;
      failures = 0;
      overrun_events = 0;
      timing_reset_events = 0;
      queue_overflow_events = 0;
      cell_overflow_events = 0;
      refused_peak = 0;
      number_wraps = 0;
      merge_last = 0;
      order_checked = 0;
      beats = 0;
      queued_beat = -1;
      last_trig = -1;
      next_eval = 0;
      ready_level = 1;
      current = null;
      epoch_offset.push_back(0);
      epoch_fall_edge.push_back(0);
      epoch_release_edge.push_back(0);
      epoch_known.push_back(0);
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= failure_limit)
        $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, test_name, message);
    endfunction

    // CLOCK AND RESET HISTORY
    function void note_bx_edge(real t);
      bx_edge_time.push_back(t);
    endfunction

    function int edge_before(real t);
      int index;
      index = $floor((t - bx_phase_ns) / CROSSING_NS);
      if (index >= bx_edge_time.size())
        index = bx_edge_time.size() - 1;
      while (index >= 0 && bx_edge_time[index] > t)
        index--;
      while (index + 1 < bx_edge_time.size() && bx_edge_time[index + 1] <= t)
        index++;
      return index;
    endfunction

    function real edge_time(longint index);
      if (index < 0)
        return -NEVER;
      return bx_phase_ns + CROSSING_NS * real'(index);
    endfunction

    function void note_reset_fall(int domain, real t);
      interval_rec item = new(t);
      case (domain)
        0: core_resets.push_back(item);
        1: begin
          bx_resets.push_back(item);
          epoch_offset.push_back(0);
          epoch_fall_edge.push_back(edge_before(t) + 1);
          epoch_release_edge.push_back(0);
          epoch_known.push_back(0);
        end
        default: ring_resets.push_back(item);
      endcase
      if (domain == 0) begin
        config_rec reset_config = new();
        reset_config.t_min = t;
        reset_config.t_max = t + 1.0;
        reset_config.certain = 1;
        reset_config.mask = '0;
        reset_config.latency = LATENCY_RESET;
        reset_config.enable = 4'b1111;
        reset_config.reset_values = 1;
        configs.push_back(reset_config);
      end
    endfunction

    function void note_reset_rise(int domain, real t);
      case (domain)
        0: core_resets[core_resets.size() - 1].rise = t;
        1: begin
          bx_resets[bx_resets.size() - 1].rise = t;
          epoch_release_edge[bx_resets.size()] = edge_before(t) + 1;
        end
        default: ring_resets[ring_resets.size() - 1].rise = t;
      endcase
    endfunction

    function int epoch_at(real t);
      int epoch = 0;
      foreach (bx_resets[i])
        if (bx_resets[i].fall <= t)
          epoch = i + 1;
      return epoch;
    endfunction

    function bit window_hits(interval_rec items[$], real t0, real t1, real lead, real tail);
      foreach (items[i])
        if (items[i].fall - lead <= t1 && items[i].rise + tail >= t0)
          return 1;
      return 0;
    endfunction

    function bit window_inside(interval_rec items[$], real t0, real t1, real lead, real tail);
      foreach (items[i])
        if (items[i].fall + lead <= t0 && items[i].rise - tail >= t1)
          return 1;
      return 0;
    endfunction

    function void note_ready(bit level, real t);
      if (level != ready_level) begin
        ready_changes.push_back(t);
        ready_level = level;
      end
    endfunction

    function bit ready_low_throughout(real t0, real t1);
      bit level = 1;
      int i = 0;
      while (i < ready_changes.size() && ready_changes[i] <= t0) begin
        level = !level;
        i++;
      end
      if (level)
        return 0;
      return (i >= ready_changes.size()) || (ready_changes[i] > t1);
    endfunction

    // CONFIGURATION HISTORY
    function void note_load(real t, bit [CHAIN_BITS-1:0] chain, bit certain);
      config_rec item = new();
      item.t_min = t;
      item.t_max = t + HANDSHAKE_RING_CYCLES * RING_NS + (SYNC_CYCLES + 2) * core_ns;
      item.certain = certain;
      item.mask = chain[511:0];
      item.latency = chain[519:512];
      item.enable = chain[523:520];
      configs.push_back(item);
    endfunction

    // Configurations that may be active at some instant of [t0, t1].
    function void config_span(real t0, real t1, ref config_rec options[$]);
      config_rec base = new();
      base.t_min = -NEVER;
      base.t_max = -NEVER;
      base.certain = 1;
      base.mask = '0;
      base.latency = LATENCY_RESET;
      base.enable = 4'b1111;
      options.delete();
      options.push_back(base);
      foreach (configs[i]) begin
        if (configs[i].t_min > t1)
          continue;
        if (configs[i].certain && configs[i].t_max <= t0) begin
          // a later change that finished before the window replaces all earlier ones
          options.delete();
          options.push_back(configs[i]);
        end else begin
          options.push_back(configs[i]);
        end
      end
    endfunction

    function void block_span(real t0, real t1, int pixel, output bit block_may, output bit block_must);
      config_rec options[$];
      config_span(t0, t1, options);
      block_may = 0;
      block_must = 1;
      foreach (options[i]) begin
        if (options[i].blocks(pixel))
          block_may = 1;
        else
          block_must = 0;
      end
    endfunction

    function void latency_span(real t0, real t1, output int low, output int high);
      config_rec options[$];
      config_span(t0, t1, options);
      low = LATENCY_MAX;
      high = LATENCY_MIN;
      foreach (options[i]) begin
        int value = clamp_latency(options[i].latency);
        if (value < low)
          low = value;
        if (value > high)
          high = value;
      end
    endfunction

    // STIMULUS RECORDS
    function void note_pulse(int pixel, real rise, real fall);
      pulse_rec item = new();
      int index;
      item.pixel = pixel;
      item.rise = rise;
      item.fall = fall;
      item.epoch = 0;
      item.reader = -1;
      index = pulses.size();
      while (index > 0 && pulses[index - 1].rise > rise)
        index--;
      if (index < next_eval)
        fail($sformatf("bench: pulse on pixel %0d at %0.1f ns added after it was judged", pixel, rise));
      if (fall - rise < 2.5 * core_ns)
        fail($sformatf("bench: pulse on pixel %0d at %0.1f ns shorter than two cycles", pixel, rise));
      for (int k = pulses.size() - 1; k >= 0 && k >= pulses.size() - 4096; k--)
        if (pulses[k].pixel == pixel && pulses[k].rise < fall + 2.5 * core_ns
            && pulses[k].fall + 2.5 * core_ns > rise)
          fail($sformatf("bench: pulses on pixel %0d at %0.1f and %0.1f ns too close", pixel,
                         pulses[k].rise, rise));
      pulses.insert(index, item);
    endfunction

    function void note_trigger(int edge_index, real t);
      trig_rec item = new();
      item.edge_index = edge_index;
      item.time_ns = t;
      // the capture side sees a crossing reset a few edges late
      item.epoch = epoch_at(t - BX_SYNC_NS);
      trigs.push_back(item);
    endfunction

    // COUNT AND STAMPS
    function longint count_at(int epoch, real t);
      int edge_now = edge_before(t);
      return longint'(edge_now) - epoch_offset[epoch];
    endfunction

    function void stamp_range(pulse_rec p);
      int edge_now = edge_before(p.rise);
      real phase = p.rise - edge_time(edge_now);
      longint shown = longint'(edge_now) - epoch_offset[p.epoch];
      p.stamp_lo = shown;
      p.stamp_hi = shown;
      if (phase < STAMP_LATE_NS)
        p.stamp_lo = shown - 1;
      if (phase < STAMP_EARLY_NS)
        p.stamp_hi = shown - 1;
    endfunction

    // Earliest and latest crossing edge whose count a discriminator change
    // at time t can have seen.
    function void seen_edges(real t, output longint low, output longint high);
      int edge_now = edge_before(t);
      real phase = t - edge_time(edge_now);
      low = edge_now;
      high = edge_now;
      if (phase < STAMP_LATE_NS)
        low = edge_now - 1;
      if (phase < STAMP_EARLY_NS)
        high = edge_now - 1;
    endfunction

    // ToT counts the ticks between the counts seen by the rising and the
    // falling edge, so both stamps bound it as well as the length.
    function bit tot_ok(pulse_rec p, int tot);
      real length = (p.fall - p.rise) / CROSSING_NS;
      int low = $floor(length) - 1;
      int high = $ceil(length);
      longint rise_low;
      longint rise_high;
      longint fall_low;
      longint fall_high;
      seen_edges(p.rise, rise_low, rise_high);
      seen_edges(p.fall, fall_low, fall_high);
      if (fall_low - rise_high > low)
        low = fall_low - rise_high;
      if (fall_high - rise_low < high)
        high = fall_high - rise_low;
      if (low < 0)
        low = 0;
      if (low > TOT_MAX)
        low = TOT_MAX;
      if (high > TOT_MAX)
        high = TOT_MAX;
      return tot >= low && tot <= high;
    endfunction

    // HISTORY SEARCH
    // Events are kept in trigger order, so their capture, header and trailer
    // times never fall along the queue. Long runs search them by halves.
    function real event_time(int index, int kind);
      case (kind)
        0: return events[index].t_capture;
        1: return events[index].t_header;
        default: return events[index].t_trailer;
      endcase
    endfunction

    // number of events whose capture (0), header (1) or trailer (2) time is
    // below t, or at most t when inclusive
    function int events_before(int kind, real t, bit inclusive = 0);
      int low = 0;
      int high = events.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        real value = event_time(middle, kind);
        if (value < t || (inclusive && value == t))
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // EXPIRY AND OVERRUN BOUNDS
    // Lowest expiry timestamp possible at time t, given the triggers that
    // may still be in service then. None that ended before a core reset is.
    function longint expiry_low(int epoch, real t_from, real t);
      int lat_low;
      int lat_high;
      longint low;
      real cleared = -NEVER;
      foreach (core_resets[i])
        if (core_resets[i].fall <= t && core_resets[i].fall > cleared)
          cleared = core_resets[i].fall;
      latency_span(t - 300.0 * CROSSING_NS, t, lat_low, lat_high);
      low = count_at(epoch, t) - lat_high - 2 - EXPIRY_SLACK;
      for (int i = events_before(0, t, 1) - 1;
           i >= 0 && events[i].t_trailer > t_from && events[i].t_trailer > cleared; i--) begin
        if (events[i].epoch != epoch)
          continue;
        if (events[i].ts_abs - 1 < low)
          low = events[i].ts_abs - 1;
      end
      return low;
    endfunction

    function bit overrun_may(int epoch, real t_from, real t);
      return count_at(epoch, t) - expiry_low(epoch, t_from, t) > OVERRUN_GUARD - OVERRUN_MARGIN;
    endfunction

    // Hits are blocked for sure between two captures flagged OV while
    // evt_ready_i stayed low.
    function bit overrun_must(int epoch, real t);
      foreach (overrun_at[k]) begin
        int i = overrun_at[k];
        if (i == 0 || !events[i - 1].overrun)
          continue;
        if (events[i].epoch != epoch || events[i - 1].epoch != epoch)
          continue;
        if (t < events[i - 1].t_capture + 2 * CROSSING_NS)
          continue;
        if (t > events[i].t_capture - OVERRUN_TAIL * CROSSING_NS)
          continue;
        if (window_hits(core_resets, events[i - 1].t_capture, events[i].t_capture, 0.0, 0.0))
          continue;
        if (ready_low_throughout(events[i - 1].t_capture - OVERRUN_TAIL * CROSSING_NS,
                                 events[i].t_capture))
          return 1;
      end
      return 0;
    endfunction

    // First whole crossing from t0 on at which an overrun may have begun,
    // given that it may have by t1. The bound only grows with t while no
    // reset intervenes, so it is found by halves.
    function real overrun_begin_min(int epoch, real t0, real t1);
      int low = 0;
      int high = $rtoi($ceil((t1 - t0) / CROSSING_NS));
      while (low < high) begin
        int middle = (low + high) / 2;
        if (overrun_may(epoch, t0, t0 + middle * CROSSING_NS))
          high = middle;
        else
          low = middle + 1;
      end
      return t0 + low * CROSSING_NS;
    endfunction

    // first capture not flagged OV after an overrun that may cover time t
    function real overrun_restart_by(int epoch, real t);
      foreach (overrun_at[k]) begin
        int i = overrun_at[k] + 1;
        if (i < events.size() && !events[i].overrun && events[i].epoch == epoch
            && events[i - 1].t_capture >= t)
          return events[i].t_capture;
      end
      return NEVER;
    endfunction

    function real flush_end_max(int reset_index);
      real limit;
      int last;
      if (bx_resets[reset_index].rise >= NEVER)
        return NEVER;
      limit = bx_resets[reset_index].rise + BX_SYNC_NS;
      // the last event captured before the release ends latest
      last = events_before(0, bx_resets[reset_index].rise) - 1;
      if (last >= 0 && events[last].t_trailer + BX_SYNC_NS > limit)
        limit = events[last].t_trailer + BX_SYNC_NS;
      if (events.size() == 0 || events[events.size() - 1].t_capture < bx_resets[reset_index].rise)
        return NEVER;
      return limit;
    endfunction

    function bit flush_may(real t0, real t1);
      foreach (bx_resets[i])
        if (bx_resets[i].fall <= t1 && flush_end_max(i) >= t0)
          return 1;
      return 0;
    endfunction

    function bit flush_must(real t0, real t1);
      foreach (bx_resets[i])
        if (bx_resets[i].fall + BX_SYNC_NS + SYNC_CYCLES * core_ns <= t0 && bx_resets[i].rise >= t1)
          return 1;
      return 0;
    endfunction

    // SLOT OCCUPANCY
    function void free_window(pulse_rec p, output real free_min, output real free_max);
      real exp_min;
      real exp_max;
      int lat_low;
      int lat_high;
      bit matched_may = 0;
      free_min = NEVER;
      free_max = NEVER;

      // read-out, which comes before its hit beat
      if (p.reader >= 0) begin
        free_min = events[p.reader].t_capture;
        free_max = p.read_time;
        return;
      end

      // expiry, or a read-out that may have dropped it
      latency_span(p.rise, p.rise + (LATENCY_MAX + 4) * CROSSING_NS, lat_low, lat_high);
      exp_min = edge_time(p.stamp_lo + lat_low + 2 + epoch_offset[p.epoch]);
      exp_max = edge_time(p.stamp_hi + lat_high + 2 + EXPIRY_SLACK + epoch_offset[p.epoch])
                + SYNC_CYCLES * core_ns;
      // An event that ended a crossing before the rise can neither name the
      // hit's crossing nor end after its expiry, and one whose raw count is
      // more than 255 crossings past the hit names a later crossing.
      for (int i = events_before(2, p.rise - CROSSING_NS, 1); i < events.size(); i++) begin
        if (events[i].epoch > p.epoch)
          break;
        if (events[i].epoch != p.epoch)
          continue;
        if (events[i].raw_abs - 255 > p.stamp_hi)
          break;
        if (events[i].ts_abs <= p.stamp_hi && events[i].t_capture < exp_max
            && events[i].t_trailer + SYNC_CYCLES * core_ns > exp_max)
          exp_max = events[i].t_trailer + SYNC_CYCLES * core_ns;
        if (events[i].ts_abs >= p.stamp_lo && events[i].ts_abs <= p.stamp_hi) begin
          matched_may = 1;
          if (events[i].t_capture < exp_min)
            exp_min = events[i].t_capture;
          if (events[i].t_trailer > exp_max)
            exp_max = events[i].t_trailer;
        end
      end
      if (!matched_may && events.size() > 0
          && events[events.size() - 1].t_capture < edge_time(p.stamp_hi + lat_high + 2 + epoch_offset[p.epoch]))
        exp_max = NEVER;
      free_min = exp_min;
      free_max = exp_max;

      // flush and core reset drop everything
      foreach (bx_resets[i])
        if (bx_resets[i].fall > p.rise) begin
          if (bx_resets[i].fall < free_min)
            free_min = bx_resets[i].fall;
          if (bx_resets[i].fall + BX_SYNC_NS + SYNC_CYCLES * core_ns < free_max)
            free_max = bx_resets[i].fall + BX_SYNC_NS + SYNC_CYCLES * core_ns;
        end
      foreach (core_resets[i])
        if (core_resets[i].fall > p.rise) begin
          if (core_resets[i].fall < free_min)
            free_min = core_resets[i].fall;
          if (core_resets[i].fall + 1.0 < free_max)
            free_max = core_resets[i].fall + 1.0;
        end

      // An overrun drops everything when it ends, so not before the first
      // crossing at which it may have begun
      begin
        real restart = overrun_restart_by(p.epoch, p.rise);
        real horizon;
        if (restart < free_max)
          free_max = restart;
        horizon = free_max < NEVER ? free_max : p.rise + 300.0 * CROSSING_NS;
        if (horizon > free_min)
          horizon = free_min;
        if (p.rise + CROSSING_NS < free_min && overrun_may(p.epoch, p.rise, horizon)) begin
          real begin_min = overrun_begin_min(p.epoch, p.rise, horizon);
          free_min = begin_min > p.rise + CROSSING_NS ? begin_min : p.rise + CROSSING_NS;
        end
      end
    endfunction

    // PULSE JUDGEMENT
    function void evaluate_pulse(int index);
      pulse_rec p = pulses[index];
      int pair = p.pixel / 2;
      bit block_may;
      bit block_must;
      bit flush_m;
      bit flush_s;
      bit core_m;
      bit core_s;
      bit over_m;
      bit over_s;
      int occupied_may = 0;
      int occupied_must = 0;
      bit free_may;
      bit free_must;
      real cell_time = p.rise + (SYNC_CYCLES + 1) * core_ns;

      p.epoch = epoch_at(p.rise - BX_SYNC_NS - SYNC_CYCLES * core_ns);
      stamp_range(p);

      block_span(p.rise, cell_time, p.pixel, block_may, block_must);
      flush_m = flush_may(p.rise, cell_time);
      flush_s = flush_must(p.rise, cell_time);
      core_m = window_hits(core_resets, p.rise, cell_time, 0.0, (SYNC_CYCLES + 8) * core_ns);
      core_s = window_inside(core_resets, p.rise, cell_time, 1.0, 0.0);
      over_m = overrun_may(p.epoch, p.rise, p.rise);
      over_s = overrun_must(p.epoch, p.rise);
      if (bx_edge_time.size() > 0 && edge_before(p.rise) < epoch_offset[p.epoch] + 1)
        core_m = 1;

      for (int k = 0; k < pair_pulses[pair].size(); k++) begin
        pulse_rec other = pulses[pair_pulses[pair][k]];
        real free_min;
        real free_max;
        if (other.stored == NO)
          continue;
        free_window(other, free_min, free_max);
        if (other.rise > p.rise - 2 * core_ns && other.rise < p.rise && other.stored != NO) begin
          // same cycle within synchroniser spread: order unknown unless simultaneous
          occupied_may++;
          continue;
        end
        // the rising edge reaches the cell two cycles after the pin at the earliest
        if (free_max > p.rise + 2 * core_ns - 1.0)
          occupied_may++;
        if (other.stored == YES && free_min > p.rise + (SYNC_CYCLES + 2) * core_ns)
          occupied_must++;
      end
      free_must = HIT_SLOTS - occupied_may >= 1;
      free_may = HIT_SLOTS - occupied_must >= 1;

      if (!block_may && !flush_m && !core_m && !over_m && free_must)
        p.stored = YES;
      else if (block_must || flush_s || core_s || over_s || !free_may)
        p.stored = NO;
      else
        p.stored = MAYBE;

      if (!block_may && !flush_m && !core_m && (over_s || !free_may))
        p.cov_drop = YES;
      else if (block_must || flush_s || core_s || (!over_m && free_must))
        p.cov_drop = NO;
      else
        p.cov_drop = MAYBE;

      if (verbose)
        $display("JUDGE pixel %0d rise %0.1f stamp %0d..%0d stored %0d drop %0d occupied %0d..%0d flags %b%b%b%b%b%b%b%b",
                 p.pixel, p.rise, p.stamp_lo, p.stamp_hi, p.stored, p.cov_drop, occupied_must, occupied_may,
                 block_may, block_must, flush_m, flush_s, core_m, core_s, over_m, over_s);
      pair_pulses[pair].push_back(index);
      if (p.cov_drop != NO)
        cov_pulses[p.pixel / 128].push_back(index);
    endfunction

    function void evaluate_until(real t);
      while (next_eval < pulses.size() && pulses[next_eval].rise < t) begin
        evaluate_pulse(next_eval);
        next_eval++;
      end
    endfunction

    // TRIGGER MATCHING
    function bit may_ignore(trig_rec tr);
      return window_hits(bx_resets, tr.time_ns, tr.time_ns, 0.0, BX_SYNC_NS);
    endfunction

    function bit must_ignore(trig_rec tr);
      return window_inside(bx_resets, tr.time_ns, tr.time_ns, BX_SYNC_NS, 0.0);
    endfunction

    function bit may_refuse(int index);
      trig_rec tr = trigs[index];
      int since = 0;
      int last_popped = -1;
      real emptied = -NEVER;
      int popped;
      if (window_hits(core_resets, tr.time_ns, tr.time_ns, 0.0, BX_SYNC_NS))
        return 1;
      if (flush_may(tr.time_ns, tr.time_ns))
        return 1;
      // the FIFO may be full unless fewer than 16 triggers can be queued
      popped = events_before(1, tr.time_ns - BX_SYNC_NS);
      if (popped > 0)
        last_popped = events[popped - 1].trig;
      foreach (core_resets[i])
        if (core_resets[i].fall < tr.time_ns && core_resets[i].rise + BX_SYNC_NS < tr.time_ns)
          emptied = core_resets[i].rise;
      for (int i = last_popped + 1; i < index; i++)
        if (trigs[i].time_ns > emptied && !must_ignore(trigs[i]))
          since++;
      return since >= FIFO_DEPTH;
    endfunction

    function bit may_be_lost(trig_rec tr, real t_header);
      foreach (core_resets[i])
        if (core_resets[i].fall + BX_SYNC_NS > tr.time_ns && core_resets[i].fall < t_header)
          return 1;
      return 0;
    endfunction

    // A crossing reset restarts the counter at zero, and the counter may
    // already run while the reset is held, so the restart may fall anywhere
    // from the asserting edge to a few edges after the release.
    function bit offset_allowed(int epoch, longint offset);
      return offset >= epoch_fall_edge[epoch] - 1 && offset <= epoch_release_edge[epoch] + 6;
    endfunction

    function longint raw_of(int index);
      trig_rec tr = trigs[index];
      return longint'(tr.edge_index) - 1 - epoch_offset[tr.epoch];
    endfunction

    function int identify(event_rec e, real t_header);
      int previous_epoch = -1;
      int previous_number = 0;
      if (events.size() > 0) begin
        previous_epoch = events[events.size() - 1].epoch;
        previous_number = events[events.size() - 1].number;
      end
      for (int c = last_trig + 1; c < trigs.size() && trigs[c].time_ns < t_header; c++) begin
        trig_rec tr = trigs[c];
        int base;
        int gap;
        int count_low = 0;
        int count_high = 0;
        int losable = 0;
        bit legal = 1;
        bit raw_ok;
        longint raw;
        if (must_ignore(tr))
          continue;
        if (window_inside(core_resets, tr.time_ns, tr.time_ns, BX_SYNC_NS, 0.0))
          continue;

        // number
        base = (tr.epoch == previous_epoch) ? previous_number + 1 : 0;
        gap = (e.number - base) & 16'hffff;

        // raw count
        raw = (e.ts8 + e.latency) & 8'hff;
        if (epoch_known[tr.epoch]) begin
          raw_ok = ((raw_of(c) & 8'hff) == raw);
        end else begin
          longint offset;
          raw_ok = 0;
          for (int k = 0; k <= tr.edge_index / 256 + 1 && !raw_ok; k++) begin
            offset = longint'(tr.edge_index) - 1 - (raw + 256 * k);
            if (offset_allowed(tr.epoch, offset))
              raw_ok = 1;
          end
        end
        if (!raw_ok)
          continue;

        // triggers in between
        for (int i = last_trig + 1; i < c; i++) begin
          if (trigs[i].epoch != tr.epoch)
            continue;
          if (!may_ignore(trigs[i]))
            count_low++;
          if (!must_ignore(trigs[i]))
            count_high++;
          if (may_be_lost(trigs[i], t_header))
            losable++;
          if (!may_ignore(trigs[i]) && !may_refuse(i) && !may_be_lost(trigs[i], t_header))
            legal = 0;
        end
        if (gap == 0) begin
          int low = count_low > REFUSED_MAX ? REFUSED_MAX : count_low;
          int high = count_high > REFUSED_MAX ? REFUSED_MAX : count_high;
          if (e.refused < low || e.refused > high)
            continue;
        end else begin
          if (gap > losable || e.refused > count_high - gap)
            continue;
        end
        if (!legal) begin
          fail($sformatf("trigger %0d at %0.1f ns refused with room in the FIFO and no reset or flush",
                         c - 1, trigs[c - 1].time_ns));
        end

        // learn the counter offset of a new epoch
        if (!epoch_known[tr.epoch]) begin
          for (int k = 0; k <= tr.edge_index / 256 + 1; k++) begin
            longint offset = longint'(tr.edge_index) - 1 - (raw + 256 * k);
            if (offset_allowed(tr.epoch, offset)) begin
              epoch_offset[tr.epoch] = offset;
              epoch_known[tr.epoch] = 1;
              if (verbose)
                $display("STIM epoch %0d %0d", tr.epoch, offset);
              break;
            end
          end
        end
        return c;
      end
      return -1;
    endfunction

    // BEATS
    function void header(bit [63:0] beat, real t);
      event_rec e = new();
      int c;
      int lat_low;
      int lat_high;
      e.number = beat[61:46];
      e.ts8 = beat[45:38];
      e.refused = beat[37:30];
      e.timing_reset = beat[29];
      e.overrun = beat[28];
      e.latency = beat[27:20];
      e.t_header = t;
      foreach (e.column_hits[d]) begin
        e.column_hits[d] = 0;
        e.potential[d] = 0;
      end
      if (beat[19:0] != 0)
        fail($sformatf("header bits 19:0 are %05h", beat[19:0]));
      c = identify(e, t);
      if (c < 0) begin
        fail($sformatf("header number %0d ts %0d refused %0d latency %0d TR %0d OV %0d matches no trigger",
                       e.number, e.ts8, e.refused, e.latency, e.timing_reset, e.overrun));
        if (verbose)
          for (int i = last_trig + 1; i < trigs.size() && trigs[i].time_ns < t; i++)
            $display("  trigger edge %0d at %0.1f ns epoch %0d raw %0d", trigs[i].edge_index,
                     trigs[i].time_ns, trigs[i].epoch, raw_of(i) & 255);
        current = null;
        return;
      end
      if (events.size() > 0 && events[events.size() - 1].number == NUMBERS - 1 && e.number == 0)
        number_wraps++;
      e.trig = c;
      e.queued = queued_edges.exists(trigs[c].edge_index);
      if (e.queued && queued_beat < 0)
        queued_beat = beats - 1;
      e.epoch = trigs[c].epoch;
      e.t_capture = trigs[c].time_ns;
      e.raw_abs = raw_of(c);
      e.ts_abs = e.raw_abs - e.latency;
      last_trig = c;

      // latency and timestamp
      latency_span(e.t_capture, t, lat_low, lat_high);
      if (e.latency < lat_low || e.latency > lat_high)
        fail($sformatf("event %0d latency %0d, expected %0d to %0d", e.number, e.latency, lat_low, lat_high));

      // service bound for the timing-reset flag
      e.pop_min = e.t_capture + 2 * core_ns;
      if (events.size() > 0 && events[events.size() - 1].epoch == e.epoch) begin
        event_rec prev = events[events.size() - 1];
        int longest = 0;
        foreach (prev.column_hits[d])
          if (prev.column_hits[d] > longest)
            longest = prev.column_hits[d];
        if (prev.pop_min + longest * core_ns > e.pop_min)
          e.pop_min = prev.pop_min + longest * core_ns;
      end
      check_flags(e);

      current = e;
      hits_in_event = 0;
      pending_odd = 0;
      foreach (last_row_side[d])
        last_row_side[d] = -1;
    endfunction

    function void check_flags(event_rec e);
      bit tr_must = 0;
      bit ov_may;
      bit ov_must = 0;
      e.tr_may = 0;
      foreach (bx_resets[i]) begin
        if (bx_resets[i].fall > e.t_capture - BX_SYNC_NS && bx_resets[i].fall < e.t_header) begin
          e.tr_may = 1;
          if (e.pop_min >= bx_resets[i].fall + BX_SYNC_NS + SYNC_CYCLES * core_ns
              && e.t_capture < bx_resets[i].fall + BX_SYNC_NS)
            tr_must = 1;
        end
      end
      if (e.timing_reset && !e.tr_may)
        fail($sformatf("event %0d flagged TR with no crossing reset during its service", e.number));
      if (!e.timing_reset && tr_must)
        fail($sformatf("event %0d served in a flush without TR", e.number));

      ov_may = overrun_may(e.epoch, e.t_capture - OVERRUN_TAIL * CROSSING_NS, e.t_capture);
      if (events.size() > 0) begin
        event_rec prev = events[events.size() - 1];
        if (prev.overrun && prev.epoch == e.epoch
            && !window_hits(core_resets, prev.t_capture, e.t_capture, 0.0, 0.0)
            && !window_hits(bx_resets, prev.t_capture, e.t_capture, 0.0, 0.0)
            && ready_low_throughout(prev.t_capture - OVERRUN_TAIL * CROSSING_NS, e.t_capture))
          ov_must = 1;
        if (prev.overrun && prev.epoch == e.epoch && e.t_capture - prev.t_capture < OVERRUN_TAIL * CROSSING_NS)
          ov_may = 1;
      end
      if (ov_must)
        ov_may = 1;
      if (e.overrun && !ov_may)
        fail($sformatf("event %0d flagged OV while the count was at most %0d crossings ahead of expiry",
                       e.number, OVERRUN_GUARD - OVERRUN_MARGIN));
      if (!e.overrun && ov_must)
        fail($sformatf("event %0d not flagged OV although the overrun could not have ended", e.number));
    endfunction

    function void hit_word(bit [31:0] word, real t);
      int column = word[29:28];
      int row = word[27:22];
      int side = word[21];
      int tot = word[20:17];
      int ts = word[16:9];
      int order = 2 * row + side;
      if (word[31:30] != 2'b10 || word[8:0] != 0)
        fail($sformatf("malformed hit word %08h", word));
      if (ts != current.ts8)
        fail($sformatf("event %0d hit ts %0d differs from header ts %0d", current.number, ts, current.ts8));
      if (order < last_row_side[column])
        fail($sformatf("event %0d column %0d: row %0d side %0d after row %0d side %0d (drain order)",
                       current.number, column, row, side, last_row_side[column] / 2, last_row_side[column] % 2));
      last_row_side[column] = order;
      current.pixel_hits.push_back(pixel_of(column, row, side));
      current.tot_hits.push_back(tot);
      current.time_hits.push_back(t);
      current.column_hits[column]++;
      current.word_columns.push_back(column);
      hits_in_event++;
    endfunction

    function void hit_beat(bit [63:0] beat, real t);
      if (current == null)
        return;
      if (pending_odd)
        fail($sformatf("event %0d: hit beat after a half-empty hit beat", current.number));
      hit_word(beat[63:32], t);
      if (beat[31:0] == 0)
        pending_odd = 1;
      else
        hit_word(beat[31:0], t);
    endfunction

    function void trailer(bit [63:0] beat, real t);
      event_rec e = current;
      int count = beat[45:36];
      bit [3:0] qov = beat[35:32];
      bit [3:0] cov = beat[31:28];
      if (e == null)
        return;
      e.t_trailer = t;
      if (beat[61:46] != e.number)
        fail($sformatf("trailer number %0d after header %0d", beat[61:46], e.number));
      if (beat[27:0] != 0)
        fail($sformatf("event %0d trailer bits 27:0 are %07h", e.number, beat[27:0]));
      if (count != hits_in_event)
        fail($sformatf("event %0d trailer count %0d, delivered %0d", e.number, count, hits_in_event));
      if (pending_odd && hits_in_event % 2 == 0)
        fail($sformatf("event %0d: half-empty hit beat with an even count", e.number));
      events.push_back(e);
      if (e.overrun)
        overrun_at.push_back(events.size() - 1);
      overrun_events += e.overrun;
      timing_reset_events += e.timing_reset;
      queue_overflow_events += (qov != 0);
      cell_overflow_events += (cov != 0);
      if (e.refused > refused_peak)
        refused_peak = e.refused;
      evaluate_until(e.t_capture);
      e.cov = cov;
      e.cut = cut_expect(e);
      check_hits(e, qov, cov);
      check_plan(e, count, qov, cov);
      if (e.queued)
        check_merge_order(e);
      if (e.word_columns.size() > 0)
        merge_last = e.word_columns[e.word_columns.size() - 1];
      if (verbose) begin
        $display("EVENT number %0d ts %0d latency %0d refused %0d tr %0d ov %0d count %0d qov %h cov %h edge %0d cut %0d",
                 e.number, e.ts8, e.latency, e.refused, e.timing_reset, e.overrun, count, qov, cov,
                 trigs[e.trig].edge_index, e.cut);
        foreach (e.pixel_hits[h])
          $display("HIT %0d %0d", e.pixel_hits[h], e.tot_hits[h]);
      end
      current = null;
    endfunction

    // The merge starts again as if column 0 had been served last.
    function void core_reset();
      merge_last = 0;
    endfunction

    // A core reset cuts the event being sent. Its trigger counts as lost.
    function void abort_event();
      if (current == null)
        return;
      last_trig = events.size() > 0 ? events[events.size() - 1].trig : -1;
      current = null;
    endfunction

    // MERGE ORDER
    // Once all of an event's words are queued, the merge serves the columns
    // that still hold some in turn, starting after the column it served
    // last, two words at a time or one when one is left.
    function void check_merge_order(event_rec e);
      int remain[COLUMNS];
      int column = merge_last;
      int position = 0;
      foreach (remain[d])
        remain[d] = e.column_hits[d];
      order_checked++;
      while (position < e.word_columns.size()) begin
        int next = column;
        int take;
        for (int step = COLUMNS; step >= 1; step--)
          if (remain[(column + step) % COLUMNS] > 0)
            next = (column + step) % COLUMNS;
        take = remain[next] >= 2 ? 2 : 1;
        for (int w = 0; w < take; w++) begin
          if (e.word_columns[position] != next) begin
            fail($sformatf("event %0d: hit word %0d from column %0d, round-robin order gives column %0d",
                           e.number, position, e.word_columns[position], next));
            return;
          end
          position++;
        end
        remain[next] -= take;
        column = next;
      end
    endfunction

    // EVENT CONTENTS
    function bit pulse_can_match(pulse_rec p, event_rec e, output bit required);
      bit block_may;
      bit block_must;
      required = 0;
      if (p.epoch != e.epoch || p.stored == NO || p.reader >= 0)
        return 0;
      if (e.ts_abs < p.stamp_lo || e.ts_abs > p.stamp_hi)
        return 0;
      if (e.timing_reset || e.overrun)
        return 0;
      block_span(e.t_capture, e.t_header, p.pixel, block_may, block_must);
      if (block_must)
        return 0;
      // a trigger in service when a flush starts still completes normally
      required = p.stored == YES && p.stamp_lo == p.stamp_hi && !block_may
                 && !window_hits(core_resets, p.rise, e.t_trailer, 0.0, 0.0)
                 && !overrun_may(e.epoch, p.rise, e.t_capture)
                 && p.fall < e.t_capture - 2 * CROSSING_NS;
      return 1;
    endfunction

    function void check_hits(event_rec e, bit [3:0] qov, bit [3:0] cov);
      int candidates[$];
      bit required[$];
      bit taken[$];
      real t_lo = edge_time(e.ts_abs + epoch_offset[e.epoch]) - 2 * CROSSING_NS;
      real t_hi = edge_time(e.ts_abs + epoch_offset[e.epoch]) + 3 * CROSSING_NS;
      int missing[COLUMNS];
      // A trigger past the latency cut has lost its crossing. Unflagged, it
      // has not, unless it waited longer than the cut's test can tell.
      bit cut_lost = e.cut == YES
                     || (e.cut == MAYBE && (cov == 4'hf || e.t_header - e.t_capture > 250.0 * CROSSING_NS));

      // candidate pulses
      for (int i = next_eval - 1; i >= 0 && pulses[i].rise >= t_lo - CROSSING_NS; i--) begin
        bit need;
        if (pulses[i].rise > t_hi)
          continue;
        if (pulse_can_match(pulses[i], e, need)) begin
          candidates.push_back(i);
          required.push_back(need);
          taken.push_back(0);
          e.potential[pulses[i].pixel / 128]++;
        end
      end

      // delivered hits against candidates
      foreach (e.pixel_hits[h]) begin
        int best = -1;
        foreach (candidates[k]) begin
          pulse_rec p = pulses[candidates[k]];
          if (taken[k] || p.pixel != e.pixel_hits[h] || !tot_ok(p, e.tot_hits[h]))
            continue;
          if (best < 0 || (required[k] && !required[best]))
            best = k;
        end
        if (best < 0) begin
          fail($sformatf("event %0d ts %0d: unexpected hit column %0d row %0d side %0d ToT %0d",
                         e.number, e.ts8, e.pixel_hits[h] / 128, (e.pixel_hits[h] % 128) / 2,
                         e.pixel_hits[h] % 2, e.tot_hits[h]));
        end else begin
          taken[best] = 1;
          pulses[candidates[best]].reader = events.size() - 1;
          pulses[candidates[best]].read_time = e.time_hits[h];
        end
      end

      foreach (missing[d])
        missing[d] = 0;
      e.required_hits = 0;
      foreach (candidates[k])
        if (required[k] && !cut_lost)
          e.required_hits++;
      foreach (candidates[k]) begin
        pulse_rec p = pulses[candidates[k]];
        int column = p.pixel / 128;
        if (taken[k])
          continue;
        missing[column]++;
        if (required[k] && !qov[column] && !cut_lost)
          fail($sformatf("event %0d ts %0d: missing hit column %0d row %0d side %0d (rise %0.1f ns)",
                         e.number, e.ts8, column, (p.pixel % 128) / 2, p.pixel % 2, p.rise));
      end

      // queue overflow
      for (int d = 0; d < COLUMNS; d++) begin
        if (!qov[d])
          continue;
        if (missing[d] == 0)
          fail($sformatf("event %0d: queue overflow in column %0d with no hit lost", e.number, d));
        else if (queue_load(e, d) < QUEUE_WORDS)
          fail($sformatf("event %0d: queue overflow in column %0d with at most %0d words queued",
                         e.number, d, queue_load(e, d)));
      end
      if ((e.timing_reset || e.overrun) && qov != 0)
        fail($sformatf("event %0d: queue overflow on an event with no match", e.number));

      check_cell_overflow(e, cov);
    endfunction

    function int queue_load(event_rec e, int column);
      int load = 0;
      for (int i = events.size() - 1; i >= 0 && events[i].t_trailer > e.t_capture - 2 * core_ns; i--)
        load += events[i].potential[column];
      return load;
    endfunction

    // After a core reset, a flush or an overrun, every event carries all
    // cell overflow bits until expiry passes the count at the restart.
    // Expiry restarts from the latency in force at the restart's end, so
    // after a core reset or a flush only the latencies from then on count.
    function void restart_window(event_rec e, output bit must_all, output bit may_all);
      int lat_low;
      int lat_high;
      latency_span(e.t_capture - 300.0 * CROSSING_NS, e.t_header, lat_low, lat_high);
      must_all = 0;
      may_all = 0;
      foreach (core_resets[i]) begin
        real t_min = core_resets[i].rise;
        real t_max = t_min + (SYNC_CYCLES + 4) * core_ns;
        int restart_low;
        int restart_high;
        if (t_min >= NEVER || t_min > e.t_trailer || epoch_at(t_min) != e.epoch)
          continue;
        latency_span(t_min, e.t_header, restart_low, restart_high);
        restart_bounds(e, t_min, t_max, e.epoch, count_at(e.epoch, t_min) - 1,
                       count_at(e.epoch, t_max) + 1, restart_high, must_all, may_all);
      end
      foreach (bx_resets[i]) begin
        real t_max = flush_end_max(i);
        int restart_low;
        int restart_high;
        if (bx_resets[i].rise > e.t_trailer || i + 1 != e.epoch)
          continue;
        latency_span(bx_resets[i].rise, e.t_header, restart_low, restart_high);
        restart_bounds(e, bx_resets[i].rise, t_max, e.epoch, 0,
                       t_max < NEVER ? count_at(e.epoch, t_max) + 1 : 1 << 30, restart_high, must_all, may_all);
      end
      foreach (overrun_at[k]) begin
        int i = overrun_at[k] + 1;
        real t_min;
        if (i >= events.size() || events[i].overrun || events[i].epoch != e.epoch)
          continue;
        t_min = events[i - 1].t_capture - OVERRUN_TAIL * CROSSING_NS;
        restart_bounds(e, t_min, events[i].t_capture, e.epoch, count_at(e.epoch, t_min) - 1,
                       count_at(e.epoch, events[i].t_capture) + 1, lat_high, must_all, may_all);
      end
      if (overrun_may(e.epoch, e.t_capture - 300.0 * CROSSING_NS, e.t_capture))
        may_all = 1;

      // A flush drops every stored hit, so events around it may flag all
      // columns. Events captured after it fall under the restart window.
      foreach (bx_resets[i])
        if (bx_resets[i].fall <= e.t_trailer
            && e.t_capture >= bx_resets[i].fall - (LATENCY_MAX + EXPIRY_SLACK) * CROSSING_NS
            && e.t_capture <= flush_end_max(i))
          may_all = 1;
    endfunction

    function void restart_bounds(event_rec e, real t_min, real t_max, int epoch, longint r_min,
                                 longint r_max, int lat_high, inout bit must_all, inout bit may_all);
      if (t_max <= e.t_capture && e.ts_abs < r_min)
        must_all = 1;
      if (t_min <= e.t_trailer && (r_max >= (1 << 30)
          || e.t_capture <= edge_time(r_max + lat_high + 2 + EXPIRY_SLACK + OVERRUN_TAIL + epoch_offset[epoch])))
        may_all = 1;
    endfunction

    // LATENCY CUT
    // After a rise from Lo to Ln, copied at the core's count K, a trigger
    // captured in crossing C has expired if C <= K + Ln - Lo - 3, and may
    // have if C = K + Ln - Lo - 2. K is known to within the load's window,
    // so the sure part uses its earliest count and the possible part its
    // latest. The sure part also needs a steady expiry at the change: one
    // latency before it and no trigger in flight.
    function int cut_expect(event_rec e);
      int result = NO;
      if (e.timing_reset || e.overrun)
        return NO;
      foreach (configs[i]) begin
        config_rec load = configs[i];
        int fresh;
        int old_low;
        int old_high;
        longint k_low;
        longint k_high;
        bit exact;
        bit restarted = 0;
        if (load.reset_values || load.t_min >= e.t_header)
          continue;
        fresh = clamp_latency(load.latency);
        if (e.latency != fresh || epoch_at(load.t_min) != e.epoch)
          continue;
        latency_span(load.t_min - (LATENCY_MAX + 10) * CROSSING_NS, load.t_min - 1.0, old_low, old_high);
        if (fresh <= old_low)
          continue;
        k_low = count_at(e.epoch, load.t_min) - 1;
        k_high = count_at(e.epoch, load.t_max);
        if (e.raw_abs > k_high + fresh - old_low - 2)
          continue;

        // a restart after the copy sets expiry from the new latency
        foreach (core_resets[j])
          if (core_resets[j].fall >= load.t_min && core_resets[j].fall <= e.t_capture)
            restarted = 1;
        foreach (bx_resets[j])
          if (bx_resets[j].fall >= load.t_min - BX_SYNC_NS && bx_resets[j].fall <= e.t_capture)
            restarted = 1;
        if (restarted || flush_must(load.t_min, load.t_max))
          continue;

        exact = load.certain && old_low == old_high && e.t_capture > load.t_max
                && e.t_header - e.t_capture < 250.0 * CROSSING_NS
                && !flush_may(load.t_min, load.t_max)
                && !window_hits(core_resets, load.t_min, load.t_max, 0.0, 4.0 * RING_NS)
                && !overrun_may(e.epoch, load.t_min - 20.0 * CROSSING_NS, e.t_capture);
        foreach (configs[j])
          if (j != i && !configs[j].reset_values && configs[j].t_min <= e.t_header
              && configs[j].t_min > load.t_min - (LATENCY_MAX + 10) * CROSSING_NS)
            exact = 0;
        for (int j = trigs.size() - 1; exact && j >= 0 && trigs[j].time_ns >= load.t_min - 20.0 * CROSSING_NS; j--)
          if (trigs[j].time_ns <= load.t_max)
            exact = 0;
        for (int j = events_before(0, load.t_max) - 1; exact && j >= 0; j--) begin
          if (events[j].t_trailer > load.t_min - 2.0 * CROSSING_NS)
            exact = 0;
          if (events[j].t_trailer < load.t_min - 300.0 * CROSSING_NS)
            break;
        end

        if (exact && e.raw_abs <= k_low + fresh - old_high - 3)
          result = YES;
        else if (result == NO)
          result = MAYBE;
      end

      // a trigger served late behind a flagged event may follow it
      if (result == NO && e.t_header - e.t_capture >= 2.0 * CROSSING_NS)
        for (int j = events.size() - 2; j >= 0 && events[j].t_trailer > e.t_capture; j--)
          if (events[j].cut_flagged && events[j].epoch == e.epoch)
            result = MAYBE;
      return result;
    endfunction

    // Events captured in [t0, t1), by what the cut must (YES), may or must
    // not (NO) do to them, and how many of each are flagged.
    function void cut_tally(real t0, real t1);
      foreach (tally_total[k]) begin
        tally_total[k] = 0;
        tally_flagged[k] = 0;
      end
      tally_hits = 0;
      tally_required = 0;
      tally_first_raw = 0;
      tally_last_raw = 0;
      for (int i = events_before(0, t0); i < events.size() && events[i].t_capture < t1; i++) begin
        event_rec e = events[i];
        tally_total[e.cut]++;
        tally_hits += e.pixel_hits.size();
        tally_required += e.required_hits;
        if (e.cov == 4'hf) begin
          if (tally_flagged[NO] + tally_flagged[MAYBE] + tally_flagged[YES] == 0)
            tally_first_raw = e.raw_abs;
          tally_last_raw = e.raw_abs;
          tally_flagged[e.cut]++;
        end
      end
    endfunction

    function void check_cell_overflow(event_rec e, bit [3:0] cov);
      bit must_all;
      bit may_all;
      int explained = 0;
      restart_window(e, must_all, may_all);
      for (int d = 0; d < COLUMNS; d++) begin
        bit must = must_all || e.cut == YES;
        bit may = may_all;
        // pulses after the capture are not judged yet and may have dropped
        for (int i = next_eval; i < pulses.size() && pulses[i].rise <= e.t_trailer; i++)
          if (pulses[i].pixel / 128 == d)
            may = 1;
        // judged in order of their rise
        for (int k = cov_pulses[d].size() - 1; k >= 0; k--) begin
          pulse_rec p = pulses[cov_pulses[d][k]];
          if (p.rise < e.t_capture - COV_HOLD * CROSSING_NS)
            break;
          if (p.rise > e.t_trailer)
            continue;
          if (window_hits(core_resets, p.rise, e.t_trailer, 0.0, 0.0))
            continue;
          may = 1;
          if (p.cov_drop == YES && p.epoch == e.epoch && p.stamp_lo == p.stamp_hi
              && p.stamp_lo >= e.ts_abs && p.stamp_lo - e.ts_abs < 256 && p.rise < e.t_capture
              && !window_hits(bx_resets, p.rise, e.t_trailer, 0.0, 0.0))
            must = 1;
        end
        explained += may;
        may = may || e.cut != NO;
        if (must && !cov[d])
          fail($sformatf("event %0d ts %0d: cell overflow of column %0d missing", e.number, e.ts8, d));
        if (cov[d] && !may)
          fail($sformatf("event %0d ts %0d: cell overflow in column %0d with no dropped hit",
                         e.number, e.ts8, d));
      end

      // the cut marks no event that kept its hits
      e.cut_flagged = e.cut != NO && cov == 4'hf && e.pixel_hits.size() == 0;
      if (e.cut == YES && e.pixel_hits.size() > 0)
        fail($sformatf("event %0d ts %0d: %0d hits delivered from a crossing past the latency cut",
                       e.number, e.ts8, e.pixel_hits.size()));
      else if (e.cut == MAYBE && cov == 4'hf && e.pixel_hits.size() > 0 && explained < COLUMNS)
        fail($sformatf("event %0d ts %0d: flagged by the latency cut with %0d hits delivered",
                       e.number, e.ts8, e.pixel_hits.size()));
    endfunction

    // PLANNED EVENTS
    function void add_plan(int trigger_edge, plan_rec plan);
      if (plans.exists(trigger_edge))
        fail($sformatf("bench: two planned events for the trigger at edge %0d", trigger_edge));
      plans[trigger_edge] = plan;
      plans_made++;
    endfunction

    function string absent_text(int kind);
      case (kind)
        ABSENT_MASKED: return "a masked pixel";
        ABSENT_DISABLED: return "a disabled double column";
        ABSENT_STORED: return "a hit stored before its double column was disabled";
        default: return "a disabled double column, enabled again before the trigger";
      endcase
    endfunction

    // Header, each hit's address, ToT and order, every planned hit exactly
    // once and nothing else, and the trailer, against the plan alone.
    function void check_plan(event_rec e, int count, bit [3:0] qov, bit [3:0] cov);
      plan_rec plan;
      string name;
      bit  delivered[int];
      int  last_order[COLUMNS];
      int  edge_index = trigs[e.trig].edge_index;
      if (!plans.exists(edge_index))
        return;
      plan = plans[edge_index];
      if (plan.event_index >= 0)
        fail($sformatf("bench: plan %s checked twice", plan.name));
      plan.event_index = events.size() - 1;
      plans_checked++;
      name = $sformatf("event %0d (%s)", e.number, plan.name);

      // header
      if (e.ts_abs != longint'(plan.hit_edge) - epoch_offset[e.epoch])
        fail($sformatf("%s: timestamp %0d, the hits' crossing gives %0d", name, e.ts8,
                       (longint'(plan.hit_edge) - epoch_offset[e.epoch]) & 8'hff));
      if (e.refused != 0 || e.timing_reset || e.overrun)
        fail($sformatf("%s: refused %0d, TR %0d, OV %0d", name, e.refused, e.timing_reset, e.overrun));
      if (e.latency != plan.latency)
        fail($sformatf("%s: latency %0d, %0d active", name, e.latency, plan.latency));

      // hits
      foreach (last_order[d])
        last_order[d] = -1;
      foreach (e.pixel_hits[h]) begin
        int pixel = e.pixel_hits[h];
        int column = pixel / 128;
        int order = pixel % 128;
        string place = $sformatf("column %0d row %0d side %0d", column, order / 2, pixel % 2);
        if (order <= last_order[column])
          fail($sformatf("%s: hit %s after row %0d side %0d", name, place, last_order[column] / 2,
                         last_order[column] % 2));
        last_order[column] = order;
        if (plan.absent.exists(pixel))
          fail($sformatf("%s: hit %s from %s", name, place, absent_text(plan.absent[pixel])));
        else if (!plan.length.exists(pixel))
          fail($sformatf("%s: hit %s was not sent in its crossing", name, place));
        else if (delivered.exists(pixel))
          fail($sformatf("%s: hit %s delivered twice", name, place));
        else if (e.tot_hits[h] != plan.length[pixel] && e.tot_hits[h] != plan.length[pixel] - 1)
          fail($sformatf("%s: hit %s ToT %0d for a pulse of %0d crossings", name, place, e.tot_hits[h],
                         plan.length[pixel]));
        delivered[pixel] = 1'b1;
      end
      foreach (plan.length[pixel])
        if (!delivered.exists(pixel))
          fail($sformatf("%s: missing hit column %0d row %0d side %0d", name, pixel / 128,
                         (pixel % 128) / 2, pixel % 2));
      foreach (plan.absent[pixel])
        if (!delivered.exists(pixel))
          absent_checked[plan.absent[pixel]][pixel / 128][(pixel % 128) / 16][pixel % 2]++;
      plan_hits += plan.length.num();
      plan_absent += plan.absent.num();

      // trailer
      if (count != plan.length.num())
        fail($sformatf("%s: trailer counts %0d hits, %0d planned", name, count, plan.length.num()));
      if (qov != 0 || cov != 0)
        fail($sformatf("%s: queue overflow %b, cell overflow %b", name, qov, cov));
    endfunction

    function void check_plans_done();
      $display("PLANNED EVENTS %0d of %0d checked, %0d hits to deliver, %0d to leave out", plans_checked,
               plans_made, plan_hits, plan_absent);
      if (plans_checked != plans_made)
        fail($sformatf("bench: %0d of %0d planned events checked", plans_checked, plans_made));
    endfunction

    // Every group of every double column kept out a pixel of the given
    // kind, on each side if asked.
    function void check_absent(int kind, bit each_side);
      for (int column = 0; column < COLUMNS; column++)
        for (int group = 0; group < GROUPS; group++)
          if (each_side) begin
            for (int side = 0; side < 2; side++)
              if (absent_checked[kind][column][group][side] == 0)
                fail($sformatf("bench: column %0d group %0d side %0d never left out %s", column, group,
                               side, absent_text(kind)));
          end else if (absent_checked[kind][column][group][0] + absent_checked[kind][column][group][1] == 0) begin
            fail($sformatf("bench: column %0d group %0d never left out %s", column, group, absent_text(kind)));
          end
    endfunction

    // END OF RUN
    function void final_check(real t);
      for (int i = last_trig + 1; i < trigs.size(); i++) begin
        if (trigs[i].time_ns > t)
          continue;
        if (!may_ignore(trigs[i]) && !may_refuse(i) && !may_be_lost(trigs[i], t))
          fail($sformatf("trigger at %0.1f ns gave no event", trigs[i].time_ns));
      end
      if (current != null)
        fail("run ended inside an event");
    endfunction

  endclass

endpackage
