include = ["signoff/dcb.limits.toml", "signoff/dcb.sources.toml"]
design = "design.json"

# The top is laid out with the partition's abstract in dcol_abstract and timed with the routed
# partition's models in dcol_views. Other views can stand in for an early run: -D dcol_views=FOLDER
[vars]
dcol_abstract = "build/dcol/views"
dcol_views = "build/dcol/views/final"

[files]
synth = "build/synth/dcb/netlist.v"
def = "build/dcb/final.def"
gds = "build/dcb/final.gds"

# POWER
# Release 1.3 cuts the block's power on the workload at typical by 15% from
# release 1.2's 68.40 mW. The partitions count at their own run's figure.
# The workload run checks that all 2,048 hits of its bursts are delivered.
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "energy_per_hit_nj"
value = "workload_energy_nj / 2048"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcb_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dcol"
lef = "$dcol_abstract/dcol.lef"
gds = "build/dcol/final.gds"
lib = { slow = "$dcol_views/dcol_slow.lib", typical = "$dcol_views/dcol_typ.lib", fast = "$dcol_views/dcol_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["disc_i"]
to = ["u_dcol*"]
reason = "the discriminators enter two-flop synchronisers inside the dcol partition, whose own sign-off judges them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bx_n", "rst_ring_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two synchroniser flops and a register stage in clk_core; in clk_bx and clk_ring every reset passes a two-flop synchroniser on both edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode_i bypasses the reset synchronisers in shift, and the tester holds every reset high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_bx_counter.count_gray", "u_trig_fifo.write_gray", "u_rst_sync.u_bx.sync"]
to = ["u_bx_track.u_gray_sync.meta*", "u_trig_fifo.u_write_sync.meta*", "u_bx_track.u_reset_sync.meta*"]
reason = "the crossing count and the FIFO write pointer cross in Gray code, and the crossing-domain reset state as one bit"

[[crossing]]
scheme = "qualified"
from = ["u_trig_fifo.storage*"]
reason = "a FIFO entry is read only after its write pointer has passed the synchroniser into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_trig_fifo.read_gray", "u_trig_ctrl.overrun", "u_trig_ctrl.flush_busy"]
to = ["u_trig_fifo.u_read_sync.meta*", "u_trig_capture.u_overrun_sync.meta*", "u_trig_capture.u_flush_sync.meta*"]
reason = "the FIFO read pointer crosses in Gray code, and the overrun and flush states as single bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.load_request", "u_cfg_active.load_acknowledge"]
to = ["u_cfg_active.u_request_sync.meta*", "u_cfg_ring.u_acknowledge_sync.meta*"]
reason = "the ring load request and its acknowledge form a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.chain"]
reason = "the chain holds still from the load request until the acknowledge returns, and the core copies it on the synchronised request"

# SCAN
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
