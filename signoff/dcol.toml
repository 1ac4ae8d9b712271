include = ["signoff/dcol.limits.toml", "signoff/dcol.sources.toml"]
design = "designs/dcol.json"

[files]
synth = "build/synth/dcol/netlist.v"
def = "build/dcol/final.def"
gds = "build/dcol/final.gds"

# POWER
# The partition's share of the block's 58.0 mW on the workload at typical:
# 15% below its release 1.2 figure of 12.70 mW, four times over, with the
# top's own cells at 15% below their 17.6 mW.
[[goal]]
figure = "power_mw"
max = 10.7

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcol_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcol_shift.sdc"]

# PORT BUDGETS
# Inputs come from flops of the top and outputs end in them. In func the top keeps about 1.5 ns of the
# period ahead of each input and about 4.5 ns after each output.
[[timing.port]]
name = ["scan_*", "test_mode_i"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bench runs the partition inside the top, whose output buffer holds these.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["disc_i"]
reason = "the discriminators are asynchronous and each enters a two-flop synchroniser in its pixel-pair cell"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift test_mode_i takes the top's core reset around its synchronisers and the tester holds it high while it shifts; the pin is bounded by set_max_delay as the partition's share of the top's reset bound"

# SCAN
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
