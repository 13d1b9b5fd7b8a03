# Albatross-RAN top: limits from the specification
kind = "block"
kit = "asap7"

# Hub planned at 14,000 cells; ceiling at twice the estimate
cells = 28000

[limits]
# 3% at 1.25x virus power for tile and top together is 2.4% at virus power: 1.9% at the top
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Each SRAM counts as 3 mW
[power.macro_mw]
fakeram7_128x64 = 3.0
fakeram7_256x32 = 3.0
fakeram_256x64 = 3.0

# Outline fixed at RTL freeze: two stacks of four tiles with channels of at most 10 um, and the hub column
[[goal]]
figure = "die_area_um2"
max = 80000
