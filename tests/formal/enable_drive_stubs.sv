// Stand-ins whose outputs the solver drives freely, for the units that make none of the relations.

/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */

// TOP

module bx_counter (
  input  logic       clk_bx,
  input  logic       rst_n,
  output logic [7:0] count,
  output logic [7:0] count_gray
);
endmodule

module trig_capture (
  input  logic        clk_bx,
  input  logic        bx_rst_n,
  input  logic        bx_core_rst_n,
  input  logic        bx_core_run,
  input  logic        trig_i,
  input  logic [7:0]  count,
  input  logic        overrun,
  input  logic        flush_busy,
  input  logic        fifo_room,
  output logic        fifo_write,
  output logic [32:0] fifo_entry
);
endmodule

module trig_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             clk_bx,
  input  logic             bx_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             room,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);
endmodule

module evt_merge (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [3:0][37:0] q_data,
  input  logic [3:0][1:0]  q_valid,
  output logic [3:0][1:0]  q_pop,
  input  logic [3:0][9:0]  q_end,
  input  logic [3:0]       q_end_valid,
  output logic [3:0]       q_end_ready,
  output logic             item_valid,
  output logic [42:0]      item,
  input  logic             item_read
);
endmodule

module evt_format (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        header_write,
  input  logic [42:0] header_data,
  output logic        header_room,
  input  logic        item_valid,
  input  logic [42:0] item,
  output logic        item_read,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_ready
);
endmodule

module out_buf (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        evt_valid_o,
  output logic [63:0] evt_data_o,
  input  logic        evt_ready_i
);
endmodule

module cfg_ring (
  input  logic         clk_ring,
  input  logic         rst_n,
  input  logic         core_run,
  input  logic         ring_data_i,
  input  logic         ring_shift_i,
  input  logic         ring_load_i,
  output logic         ring_data_o,
  output logic         ring_shift_o,
  output logic         ring_load_o,
  output logic [523:0] chain,
  output logic         load_request,
  input  logic         load_acknowledge
);
endmodule

module cfg_active (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              test_mode_i,
  input  logic [523:0]      chain,
  input  logic              load_request,
  output logic              load_acknowledge,
  output logic [3:0][127:0] mask,
  output logic [3:0]        enable,
  output logic [7:0]        latency
);
endmodule

// PARTITION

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
  output logic [7:0]  hit_data,
  output logic        overflow
);
endmodule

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
endmodule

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
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
