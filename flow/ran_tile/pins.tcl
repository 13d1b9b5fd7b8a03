# Tile pin plan

# Keep pins clear of the die corners
set inset 0.5

# Leaf ports, 197 pins each over a quarter of a long edge
# The request data comes first, then the three control pins near the middle, then the response data.
proc leaf_ports {leaf} {
  set ports {}
  for {set bit [expr {118 * $leaf}]} {$bit < 118 * ($leaf + 1)} {incr bit} {
    lappend ports "leaf_req_data\[$bit\]"
  }
  lappend ports "leaf_req_valid\[$leaf\]" "leaf_req_credit\[$leaf\]" "leaf_rsp_valid\[$leaf\]"
  for {set bit [expr {76 * $leaf}]} {$bit < 76 * ($leaf + 1)} {incr bit} {
    lappend ports "leaf_rsp_data\[$bit\]"
  }
  return $ports
}

# Mid router A serves leaves 0 to 3 on the west half, mid router B leaves 4 to 7 on the east half
foreach {leaf side quarter} {0 north 0 1 north 1 2 south 0 3 south 1 4 north 2 5 north 3 6 south 2 7 south 3} {
  set from [expr {$quarter * $die_width / 4 + $inset}]
  set to [expr {($quarter + 1) * $die_width / 4 - $inset}]
  spread_pins [leaf_ports $leaf] $side {M5} $from $to
}

# Clock at the middle of the hub edge
set middle [nearest_track M6 west [expr {$die_height / 2}]]
place_edge_pin core_clk west M6 $middle
set gap 0.4

# Hub response, reset and scan outputs below the clock
set south_ports {}
for {set bit 0} {$bit < 76} {incr bit} {
  lappend south_ports "hub_rsp_data\[$bit\]"
}
lappend south_ports hub_rsp_valid hub_rsp_credit core_rst_n scan_en
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south_ports "scan_out\[$chain\]"
}
spread_pins $south_ports west {M4 M6} $inset [expr {$middle - $gap}]

# Scan inputs and hub request above the clock
set north_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_ports "scan_in\[$chain\]"
}
lappend north_ports hub_req_credit hub_req_valid
for {set bit 0} {$bit < 118} {incr bit} {
  lappend north_ports "hub_req_data\[$bit\]"
}
spread_pins $north_ports west {M4 M6} [expr {$middle + $gap}] [expr {$die_height - $inset}]
