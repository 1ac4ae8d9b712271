# CLOCKS
set core_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Scan shift holds the shift enable and test mode on, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports test_mode_i]

# GRADE
source [file join [file dirname [info script]] grade.tcl]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PARTITION PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# In shift every port has a quarter of the 40 ns period, as at the top.
set partition_inputs [get_ports {cfg_mask_i* cfg_enable_i bx_count_i* bx_tick_i exp_ts_i* exp_step_i hit_block_i flush_i trig_valid_i trig_ts_i* trig_skip_i q_pop_i* q_end_ready_i}]
set_input_delay {*}$core_edge -max 10.0 $partition_inputs
set_input_delay {*}$core_edge -min 0.0 $partition_inputs

set partition_outputs [get_ports {trig_ready_o q_data_o* q_valid_o* q_end_o* q_end_valid_o}]
set_output_delay {*}$core_edge -max 10.0 $partition_outputs
set_output_delay {*}$core_edge -min 0.0 $partition_outputs

# SCAN PORTS
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] [get_ports scan_in_i*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] [get_ports scan_out_o*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out_o*]

# DISCRIMINATORS
# disc_i is asynchronous and enters two-flop synchronisers, so its hold check is dropped. The bound of 5.5 ns leaves
# the top's wire room within the 7.0 ns that the top allows from its pins to the first stage.
set_max_delay 5.5 -ignore_clock_latency -from [get_ports disc_i*]
set_false_path -hold -from [get_ports disc_i*]

# CORE RESET
# test_mode_i takes rst_core_n around the top's synchronisers, and the top bounds the reset at 7.0 ns from its pin to
# every flop. The bound of 3.8 ns from this pin leaves the top 3.2 ns for its port buffer, wire and bypass multiplexer,
# so that the partition's reset tree is held to its share here and not only in flat timing.
set_max_delay 3.8 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
