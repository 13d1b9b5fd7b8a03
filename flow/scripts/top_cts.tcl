# Top clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
read_db $::env(STAGE_INPUT)
read_constraints

# Take the SRAM clock pins off the tree
# The builder puts SRAMs on the tiles' macro tree and clocks them far ahead of the hub's flops, so they join
# the register tree once it is built.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {![string match $::env(SRAM_PATTERN) [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Took [llength $sram_clocks] SRAM clock pins off the tree"

# Clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_slacks before_tree

# Build the trees
# The tiles' views carry their inner latency, which the builder takes as insertion delay.
set start [clock seconds]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
puts "clock_tree_synthesis: [elapsed $start]"

# Hang each SRAM on the nearest leaf of the register tree
# Only leaves that reach the clock port through buffers alone qualify, since a leaf behind a clock gate
# would stop the SRAM's clock with the gate's enable.
proc ungated {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match "ICG*" [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc leaf_nets {port} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set flops 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$load getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > 0 && [ungated $net $port]} {
        lappend leaves [list $net [$inst getLocation]]
      }
    }
  }
  return $leaves
}
set leaves [leaf_nets core_clk]
puts "[llength $leaves] ungated leaf nets drive flops"
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf net location
    lassign $location lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $iterm connect $best
  puts [format "%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [microns $distance]]
}

# Legalize the clock buffers
set_dont_use $platform(DONT_USE_CELLS)
detailed_placement

# Time against the built trees
# The wires are estimated before the SDC is read, since its port delays count from the register
# nearest the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_macro_arrivals built core_clk

# Delay each tile's clock to the hub's registers
# The builder balances a tile's clock pin against the view's worst inner latency, which leaves the tile's
# registers ahead of the hub's, so buffers in front of the pin make up the difference at the slow corner.
proc view_latency {file} {
  set text [read [open $file]]
  set pattern {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set values [regexp -all -inline $pattern $text]
  if {[llength $values] != 4} {
    error "no clock tree latency in $file"
  }
  return [expr {([lindex $values 1] + [lindex $values 3]) / 2e12}]
}
set tile_latency [view_latency $::env(TILE_VIEWS)/ran_tile_slow.lib]
puts [format "Tile inner clock latency %.1f ps at the slow corner" [expr {1e12 * $tile_latency}]]
proc tile_offset {pin mean latency} {
  sta::worst_slack_cmd max
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
  return [expr {$mean - $arrival - $latency}]
}
lassign [::clock_arrival::measure core_clk] clock pins means
set hub_mean [dict get $means slow]

# Tiles with a tile on both sides in their stack
# With the die-edge pin plan their leaf wires cross one or two tiles to the die edge and take up to 86 ps of the
# leaf inputs' 400 ps at the slow corner, so their registers are clocked TILE_INNER_OFFSET after the hub's mean; the
# outer tiles' die-edge leaf wires are a few um long, so theirs stay at the mean, where the leaf inputs' hold is
# shortest. With the channel plan every leaf wire is a few um long and TILE_INNER_OFFSET is 0.
proc inner_tile {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach other [[block] getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] ne "ran_tile"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    lappend sides [expr {[$other_box yMin] > [$box yMin] ? "north" : "south"}]
  }
  return [expr {"north" in $sides && "south" in $sides}]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "ran_tile"} continue
  set name [$inst getName]
  set target [expr {[inner_tile $inst] ? $hub_mean + $::env(TILE_INNER_OFFSET) * 1e-12 : $hub_mean}]
  set pin [get_pins $name/core_clk]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y

  # Step each buffer of the chain further into the hub column
  # Stacked at the pin, the chains of tiles 0 to 3 took the first sites of the hub's rows and gave the own IR map
  # its worst drop, 3.69% at 1.25 times the virus power (runs top-08 and tile-09).
  set inward [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  for {set count 0} {$count < $::env(TILE_DELAY_BUFFERS)} {incr count} {
    if {[tile_offset $pin $target $tile_latency] < $::env(TILE_DELAY_STEP) * 1e-12} break
    set location [list [expr {[microns $x] + $inward * ($count + 1) * $::env(TILE_DELAY_SPACING)}] [microns $y]]
    insert_buffer -load_pins $pin -buffer_cell $::env(TILE_DELAY_BUFFER) -location $location \
      -buffer_name ${name}_clock_delay$count -net_name ${name}_clock_delay_net$count
    estimate_parasitics -placement
  }
  set offset [tile_offset $pin $hub_mean $tile_latency]
  puts [format "%s: %d delay buffers, registers %+.1f ps from the hub's mean" $name $count [expr {-1e12 * $offset}]]
}

# Bring early registers on the top's port paths towards the mean arrival
# Sign-off holds each register on a port path within 5% of the period (50 ps) of its clock's mean arrival at every
# corner. Run top-14's tree clocked the last register of scan chain 11 (u_hub.u_issue.g_tile[0].request[112], which
# drives scan_out[11], timed in the functional mode too) 49.9 ps ahead of the core clock's mean at the slow corner,
# at the limit; the tree stage's estimate put it 32.5 ps ahead. Each register more than PORT_REGISTER_TARGET ps ahead
# of its clock's mean at the slow corner gets clock buffers in front of its clock pin, one at a time, up to
# PORT_REGISTER_BUFFERS; a late one is reported only.
# The ports are those with budgets (PORT_REGISTER_PORTS), so that reset, scan and mode inputs, which reach every
# register, count no register; clock gates are no registers.
proc port_registers {} {
  set outputs {}
  set inputs {}
  foreach port [get_ports $::env(PORT_REGISTER_PORTS)] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } elseif {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  # Timing paths, not the netlist's fanin, since a path from a hub register can pass through a tile's view to a port
  set pins {}
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 64 \
      -unique_paths_to_endpoint] {
    lappend pins {*}[[$path path] pins]
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend pins [$path pin]
  }
  set clock_pins {}
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq [sta::top_instance]} continue
    set inst [sta::sta_to_db_inst $instance]
    if {[[$inst getMaster] isBlock] || ![string match "*DF*" [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    if {$clock_pin ne "" && [sta::is_clock $clock_pin]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}
# The means are measured once: a few buffers move them by far less than a picosecond
set clock_means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name registers means
  if {[dict exists $means slow]} {
    dict set clock_means $name [dict get $means slow]
  }
}
proc port_register_offset {pin} {
  global clock_means
  sta::worst_slack_cmd max
  set offsets {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {![dict exists $clock_means $clock] || ![dict exists $corners slow]} continue
    lappend offsets [expr {[dict get $corners slow] - [dict get $clock_means $clock]}]
  }
  return [lindex [lsort -real $offsets] 0]
}
set port_pins [port_registers]
puts "[llength $port_pins] registers on port paths"
set port_buffers 0
foreach pin $port_pins {
  set pin_name [get_full_name $pin]
  set offset [port_register_offset $pin]
  if {$offset eq ""} continue
  set before $offset
  set inst [sta::sta_to_db_inst [$pin instance]]
  for {set count 0} {$count < $::env(PORT_REGISTER_BUFFERS)} {incr count} {
    if {$offset >= -$::env(PORT_REGISTER_TARGET) * 1e-12} break
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::env(PORT_REGISTER_BUFFER) \
      -location [list [microns $x] [microns $y]] -buffer_name port_clock_delay_${port_buffers} \
      -net_name port_clock_delay_net_${port_buffers}
    incr port_buffers
    estimate_parasitics -placement
    set offset [port_register_offset [get_pins $pin_name]]
  }
  if {$count > 0 || abs($offset) > $::env(PORT_REGISTER_TARGET) * 1e-12} {
    puts [format "Port register %s: %+.1f ps from the mean at the slow corner, %d clock buffers, now %+.1f ps" \
      $pin_name [expr {1e12 * $before}] $count [expr {1e12 * $offset}]]
  }
}
puts "$port_buffers clock buffers in front of port registers"
set_dont_use $platform(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_macro_arrivals tree core_clk
report_corner_slacks tree

# The worst setup path at the slow corner and hold path at the fast corner on the built trees, before repair
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap}

# Repair setup, then hold at both corners
set start [clock seconds]
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
puts "repair: [elapsed $start]"

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_macro_arrivals cts core_clk
report_corner_slacks cts
report_tns
report_cell_figures cts

save_stage
