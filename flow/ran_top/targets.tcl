# Top floorplan and scan targets

# Outline and die area goal
set target(limits) signoff/ran_top.limits.toml
set target(channel_max) 10.0

# Tiles: orientation, stack and place in the stack counted from the north
set target(tiles) {
  0 MY west 1
  1 MY west 2
  2 MY west 3
  3 MY west 4
  4 R0 east 4
  5 R0 east 3
  6 R0 east 2
  7 R0 east 1
}

# SRAMs from the south up the hub column's center line: orientation and the side their pins face
set target(srams) {
  u_wcb_data1 R0 west
  u_wcb_data0 R0 west
  u_wcb_tag R0 west
  u_tag_table MY east
  u_rob MY east
}
set target(sram_pattern) {(u_wcb_data0|u_wcb_data1|u_wcb_tag|u_tag_table|u_rob)[./]u_macro$}
set target(sram_center_tolerance) 0.5

# Keep-outs
# The taps stage cuts the rows 2 um from every macro, which keeps the rails clear of the top grid's 1 um halo
# around the tiles.
set target(row_keepout) 2.0

# Hub ports at the north edge of the hub column
set target(hub_ports) {core_clk host_clk core_rst_n host_rst_n scan_en scan_in* scan_out* host_*}
set target(hub_side) north
set target(hub_layers) {M5}

# Leaf ports on the die edge of their tile's half, within the tile's column
# The layer is M5 where the tile's own leaf edge lies on that die edge and M7 where the pins must cross the stack.
# Pins of an inner leaf edge may instead lie on the stack's outer edge, in line with their channel.
set target(leaf_side) {0 north 1 north 2 south 3 south 4 south 5 south 6 north 7 north}
set target(leaf_layers) {outer M5 inner M7}
set target(leaf_escape_layers) {M2 M4 M6}

# The die-edge plan did not route (runs top-10 to top-13), so with LEAF_PIN_PLAN channel the pins of an inner leaf
# edge lie on M7 in their channel, within the tile's column, which is listed as a miss of the die-edge target.
set target(leaf_inner_plan) $::env(LEAF_PIN_PLAN)

# Tile and tile pin of one bit of a top-level leaf port
proc leaf_pin {port} {
  if {![regexp {^(leaf_(req|rsp)_(valid|data|credit))\[(\d+)\]$} $port -> bus way field bit]} {
    return ""
  }
  set width [dict get {req,valid 1 req,credit 1 rsp,valid 1 req,data 118 rsp,data 76} $way,$field]
  set per_tile [expr {8 * $width}]
  return [list [expr {$bit / $per_tile}] [expr {$bit % $per_tile / $width}] "$bus\[[expr {$bit % $per_tile}]\]"]
}

# Layers
set target(lowest_signal_layer) M2
set target(power_layers) {M8 M9}

# Scan
# Chains 0 to 7 run through the same-numbered chain of every tile in turn. The hub's core chains are balanced.
set target(chains) 13
set target(tile_chains) {0 1 2 3 4 5 6 7}
set target(tile_order) {0 1 2 3 4 5 6 7}
set target(balanced_chains) {8 9 10 11}
set target(balance_flops) 4
set target(clock_gate_pattern) ICG*
set target(tile_clock_pin) core_clk

proc chain_domain {chain} {
  return [expr {$chain == 12 ? "host_clk" : "core_clk"}]
}
