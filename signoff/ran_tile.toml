# Albatross-RAN tile: sign-off configuration
include = "signoff/ran_tile.limits.toml"
design = "designs/ran_tile.json"

[files]
synth = "build/ran_tile/synth.v"
odb = "build/ran_tile/final.odb"
gds = "build/ran_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ran_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ran_tile_shift.sdc"]

# Port budgets
[[timing.port]]
name = "hub_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The reset comes from a hub register and the scan ports from the hub's end of the tile
[[timing.port]]
name = ["core_rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and the chains are stitched after placement"
