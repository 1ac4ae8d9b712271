# DISCRIMINATORS
# disc_i is asynchronous and enters two-flop synchronisers inside the partitions, so its hold check is dropped and
# its delay to the first stage is bounded below one core period. The timestamp window depends on these paths, the
# Gray count's path below and both clock trees together, which no bound here expresses, so the routed layout is
# held to the interface's window by its own check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports disc_i*]
set_false_path -hold -from [get_ports disc_i*]

# RESETS
# Each reset is asserted asynchronously and released through its domain's synchronisers, which rst_core_n also has
# in clk_bx and clk_ring. Its hold check is dropped and its delay to those flops bounded below one core period.
# In shift mode test_mode_i bypasses the synchronisers, and the same bound then holds to every flop.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_bx_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_bx_n rst_ring_n}]

# CLK_BX TO CLK_CORE
# The crossing count and the FIFO write pointer cross in Gray code, and the crossing-domain reset state as a single
# bit, each into a two-flop synchroniser. A bound below one core period keeps a Gray step from arriving late.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_bx] -to [get_pins {u_bx_track.u_gray_sync.meta*/D u_trig_fifo.u_write_sync.meta*/D u_bx_track.u_reset_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk_bx] -to [get_pins {u_bx_track.u_gray_sync.meta*/D u_trig_fifo.u_write_sync.meta*/D u_bx_track.u_reset_sync.meta*/D}]

# FIFO entries are read only after the write pointer that covers them has passed its synchroniser, so they are
# stable when the core samples them. The bound keeps them ahead of that pointer.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_trig_fifo.storage*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_trig_fifo.storage*] -to [get_clocks clk_core]

# CLK_CORE TO CLK_BX
# The FIFO read pointer crosses in Gray code, and the overrun and flush states as single bits, each into a two-flop
# synchroniser.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_trig_fifo.u_read_sync.meta*/D u_trig_capture.u_overrun_sync.meta*/D u_trig_capture.u_flush_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_trig_fifo.u_read_sync.meta*/D u_trig_capture.u_overrun_sync.meta*/D u_trig_capture.u_flush_sync.meta*/D}]

# CLK_RING AND CLK_CORE
# The load request and its acknowledge form a four-phase handshake, each side through a two-flop synchroniser.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_pins u_cfg_active.u_request_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins u_cfg_active.u_request_sync.meta*/D]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_cfg_ring.u_acknowledge_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_cfg_ring.u_acknowledge_sync.meta*/D]

# The chain holds still from the load request until the acknowledge returns, so the core copies stable bits.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_cfg_ring.chain*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_cfg_ring.chain*] -to [get_clocks clk_core]
