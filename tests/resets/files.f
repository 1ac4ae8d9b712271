+define+FUNCTIONAL
rtl/bx_counter.sv
rtl/bx_track.sv
rtl/cfg_active.sv
rtl/cfg_ring.sv
rtl/cg_cell.sv
rtl/dcb.sv
rtl/dcol.sv
rtl/dcol_arb.sv
rtl/dcol_cell.sv
rtl/dcol_end.sv
rtl/dcol_group.sv
rtl/dcol_queue.sv
rtl/evt_format.sv
rtl/evt_merge.sv
rtl/flop_fifo.sv
rtl/out_buf.sv
rtl/rst_sync.sv
rtl/sram_1p_256x64.sv
rtl/sram_2p_256x32.sv
rtl/sync_2ff.sv
rtl/trig_capture.sv
rtl/trig_ctrl.sv
rtl/trig_fifo.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/resets/bx_clear_tb.sv
