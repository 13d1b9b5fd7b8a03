# Albatross-RAN tile: limits from the specification
kind = "block"
kit = "asap7"

# Planned 24,000 cells; ceiling at twice the estimate
cells = 48000

[limits]
# 3% at 1.25x virus power for tile and top together is 2.4% at virus power: 0.5% inside the tile
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# One response per cycle at 4 response entries per mid router
[[goal]]
figure = "bench_rsp_per_kcycle"
min = 1000

# Leaf port to hub port, uncontended
[[goal]]
figure = "bench_rsp_latency_cycles"
max = 7

# Outline fixed at RTL freeze: the 5:1 strip at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 6550
