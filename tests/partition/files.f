+define+FUNCTIONAL
rtl/sync_2ff.sv
rtl/cg_cell.sv
rtl/sram_2p_256x32.sv
rtl/dcol_cell.sv
rtl/dcol_group.sv
rtl/dcol_arb.sv
rtl/dcol_end.sv
rtl/dcol_queue.sv
rtl/dcol.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/partition/dcol_reset_tb.sv
