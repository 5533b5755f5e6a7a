include = "signoff/dps_tile.limits.toml"
design = "designs/dps_tile.json"

# The signed-off tile is the ECO on the routed database (flow/tile_eco.mk).
[files]
synth = "build/flow/dps_tile/results/asap7/dps_tile/eco/1_2_yosys.v"
odb = "build/flow/dps_tile/results/asap7/dps_tile/eco/6_final.odb"
gds = "build/flow/dps_tile/results/asap7/dps_tile/eco/6_final.gds"

# ECO
[frozen]
start = "build/flow/dps_tile/results/asap7/dps_tile/base/5_route.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO adds a buffer at each scan_out port and one that splits a register file select net; nothing else may change"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dps_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dps_tile.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the four chains after synthesis"

# PORT BUDGETS
[[timing.port]]
name = ["rst_n", "op_*", "src_value*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["volt_value*", "sat_flag"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["nbr_in*"]
modes = ["func"]
input_ns = [0.0, 0.525]

[[timing.port]]
name = ["nbr_out*"]
modes = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["nbr_out*"]
load_ff = 18

[[timing.port]]
name = "*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# POWER
# The bench's coefficient load runs clk at 4.5 ns unless told otherwise, and
# power is read from the steps after the load.
[power]
mode = "func"
workload = "test=workload +load_period_ns=0.943"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
