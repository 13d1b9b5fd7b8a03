# Tile floorplan and scan targets

# Outline and utilization
# The core is sized for 58% with the scan flops and taps. Port buffers and electrical repair
# add a little before detailed placement.
set target(aspect) 5.0
set target(utilization_min) 0.57
set target(utilization_max) 0.62
set target(macro_halo) 0

# Layers
set target(top_layer) M6
set target(supply_pin_layer) M6

# Units along the strip, from west to east, by the centre of their cells as a fraction of the length
# The root router sits at the west end and the mid routers near one and three quarters.
# The root router fills about a fifth of the strip and mid router A lies east of it.
set target(unit_spans) {
  u_root 0.0 0.3
  u_mid_a 0.15 0.45
  u_request_transport 0.3 0.7
  u_mid_b 0.6 0.9
}

# Leaf registers within 75 um of their pins, as the specification's floorplan section restates the reach
set target(port_register_um) {
  leaf_* 75
}

# Scan
set target(chains) 8
set target(clock_gate_pattern) ICG*

proc chain_domain {chain} {
  return core_clk
}

# The tile holds no macro
proc macro_orientations {name} {
  return {}
}

# Edge, layers and span in um of a port's pin
proc pin_target {port} {
  global die_width die_height
  if {[regexp {^leaf_(req|rsp)_(valid|data|credit)\[(\d+)\]$} $port -> way field bit]} {
    set width [dict get {req,valid 1 req,credit 1 rsp,valid 1 req,data 118 rsp,data 76} $way,$field]
    set leaf [expr {$bit / $width}]
    set side [expr {$leaf % 4 < 2 ? "north" : "south"}]
    set quarter [expr {($leaf / 4) * 2 + $leaf % 2}]
    return [list $side {M5} [expr {$quarter * $die_width / 4}] [expr {($quarter + 1) * $die_width / 4}]]
  }
  if {$port eq "core_clk"} {
    return [list west {M4 M6} [expr {$die_height / 2 - 0.1}] [expr {$die_height / 2 + 0.1}]]
  }
  return [list west {M4 M6} 0 $die_height]
}
