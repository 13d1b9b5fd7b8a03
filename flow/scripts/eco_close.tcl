# Closing ECO on the routed top: the clock-pin slew and hold misses that the timing ECOs leave
# It reads the threshold-voltage ECO's database with the timing ECO's extracted wires, which are its wires too (a
# threshold-voltage swap keeps every wire), and times them at the slow, typical and fast corners.
#   hold: each endpoint under CLOSE_HOLD_MARGIN ps at the fast corner, whose setup slack at the slow corner is
#     CLOSE_SETUP_ROOM ps or more, gets a buffer in front of its pin: the first of CLOSE_HOLD_BUFFERS (fastest
#     first) that takes it to the margin, or the slowest that keeps setup at CLOSE_SETUP_MARGIN ps. An endpoint that
#     even the fastest would take under that setup margin keeps no buffer and is listed.
#   clock pins: sign-off holds the clock pins of registers and macros to 60 ps at the typical corner. The driver of
#     each clock net with such a pin over CLOSE_CLOCK_SLEW ps goes to the smallest buffer of CLOSE_CLOCK_BUFFERS that
#     takes every such pin of the net to CLOSE_CLOCK_SLEW_TARGET ps or less on the present wires; the target leaves
#     room for the new wires of its nets. Where no buffer does, the net's wire is what is slow: the driver keeps its
#     master and moves to the centre of the net's clock pins, so that the long wire lies before its input, where
#     no clock pin sees it. The hold repair goes first: the resizer's parasitics stop it (EST-0104) once the
#     database has been edited behind it. The clock edits move clock arrivals by a few ps, which this stage does not
#     time again; sign-off does.
# The new, resized and moved cells are legalized with every other cell locked, and only their nets are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The slow and fast corners as in every stage (read_corner_libraries), and the typical one, at which sign-off judges
# the clock pins: the slow corner's cell libraries under their typical names, macros' single views, the tile's view
proc read_close_libraries {} {
  global platform
  define_corners slow typical fast
  foreach lib [lsearch -all -inline -not -glob $platform(WC_NLDM_LIB_FILES) *ran_tile*] {
    read_liberty -corner slow $lib
    if {[lsearch -exact $platform(ADDITIONAL_LIBS) $lib] >= 0} {
      read_liberty -corner typical $lib
      continue
    }
    set typical [string map {_SS_ _TT_} $lib]
    if {$typical eq $lib || ![file exists $typical]} {
      error "no typical corner's Liberty for $lib"
    }
    read_liberty -corner typical $typical
  }
  foreach lib [concat $platform(BC_NLDM_LIB_FILES) $platform(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
  foreach corner {slow typical fast} {
    read_liberty -corner $corner $::env(TILE_VIEWS)/ran_tile_$corner.lib
  }
}
read_close_libraries
read_db $::env(STAGE_INPUT)
file mkdir $::env(ROUTE_REPORTS)

set ::clock_tree_built 1
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
read_constraints

# Note each instance's master and place
proc instance_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Layers and the top layer's capacity, as in the timing ECO
set clock_min_layer $::env(MIN_ROUTING_LAYER)
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)]} {
  set clock_min_layer $::env(CLOCK_MIN_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $clock_min_layer-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) $::env(ROUTE_TOP_LAYER_ADJUSTMENT)

set start [clock seconds]
remove_fillers
set before [instance_states]
set_master_type CORE
global_route -start_incremental
# New nets get the placement estimate, every other net its extracted wires (as in the timing ECO)
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
report_corner_slacks before

# Hold: buffers in front of the endpoints under the margin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc endpoint_slack {pin side corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1] 0]
  return [expr {$path eq "" ? 1.0 : 1e12 * [$path slack]}]
}
set hold_margin $::env(CLOSE_HOLD_MARGIN)
set setup_margin $::env(CLOSE_SETUP_MARGIN)
set setup_room $::env(CLOSE_SETUP_ROOM)
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -sort_by_slack -slack_max $hold_margin \
  -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path_end pin]]
}
puts "hold: [llength $endpoints] endpoints under $hold_margin ps at the fast corner"
set buffers 0
set left {}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  set hold [endpoint_slack $pin min fast]
  set setup [endpoint_slack $pin max slow]
  if {$setup < $setup_room} {
    puts [format "hold: %s at %.1f ps left, setup %.1f ps at the slow corner" $name $hold $setup]
    lappend left $name
    continue
  }
  set line [format "hold: %s %.1f ps, setup %.1f ps" $name $hold $setup]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found px py
  insert_buffer -load_pins $pin -buffer_cell [lindex $::env(CLOSE_HOLD_BUFFERS) 0] \
    -location [list [microns $px] [microns $py]] -buffer_name close_hold_buffer_$buffers \
    -net_name close_hold_net_$buffers
  incr buffers
  # insert_buffer appends a number to the names that it is given: the buffer is the new driver of the pin's net
  set buffer [[net_driver [$iterm getNet]] getName]
  if {![string match close_hold_buffer_* $buffer]} {
    error "the buffer in front of $name is not found, but $buffer"
  }
  append line " (buffer $buffer)"
  set kept ""
  foreach cell $::env(CLOSE_HOLD_BUFFERS) {
    if {$kept ne ""} {
      replace_cell $buffer $cell
    }
    set hold [endpoint_slack $pin min fast]
    set setup [endpoint_slack $pin max slow]
    append line [format ", %s: hold %.1f ps, setup %.1f ps" $cell $hold $setup]
    if {$setup < $setup_margin} {
      if {$kept ne ""} {
        replace_cell $buffer $kept
      }
      break
    }
    set kept $cell
    if {$hold >= $hold_margin} break
  }
  if {$kept eq ""} {
    if {[get_cells -quiet $buffer] eq ""} {
      error "no buffer $buffer to take out"
    }
    remove_buffers $buffer
    incr buffers -1
    lappend left $name
    append line ", none kept"
  } else {
    append line ", $kept kept"
  }
  puts $line
}
puts "hold: $buffers buffers, [llength $left] endpoints left: [elapsed $start]"

# Worst slew of a pin at the typical corner, in ps
array set typical_keys {-scenes typical}
set ::typical_scenes [sta::parse_scenes_or_all typical_keys]
proc typical_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rise_fall {rise fall} {
      set slew [$vertex slew_scenes_string $rise_fall $::typical_scenes max 0 3]
      if {![string is double -strict $slew]} {
        error "unparsed slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Clock pins: the clock inputs of registers, and of macros (SRAMs and tiles), whose views may hold no register
proc clock_sink_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Worst typical slew over the clock pins of a net
# The clock pins are keyed by their database pin's id, since the database escapes the brackets of names that
# the timer gives plain
proc net_clock_slew {net sinks} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[dict exists $sinks [$iterm getId]]} {
      set worst [expr {max($worst, [typical_slew [dict get $sinks [$iterm getId]]])}]
    }
  }
  return $worst
}

set bound $::env(CLOSE_CLOCK_SLEW)
set target $::env(CLOSE_CLOCK_SLEW_TARGET)
set sinks {}
foreach pin [clock_sink_pins] {
  dict set sinks [[sta::sta_to_db_pin $pin] getId] $pin
}
# The nets with a clock pin over the bound, and those pins
set slow_nets {}
dict for {id pin} $sinks {
  set slew [typical_slew $pin]
  if {$slew <= $bound} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend slow_nets [$net getName] $pin
  puts [format "clock pin %s: %.1f ps at the typical corner" [get_full_name $pin] $slew]
}
puts "[dict size $sinks] clock pins, [dict size $slow_nets] clock nets with one over $bound ps"
set resized 0
set moved 0
dict for {net_name over} $slow_nets {
  set net [[block] findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock net $net_name: its driver is no buffer"
  }
  set master [$driver getMaster]
  set slew [net_clock_slew $net $sinks]
  set chosen ""
  foreach name $::env(CLOSE_CLOCK_BUFFERS) {
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
      error "no master $name"
    }
    if {[$twin getWidth] <= [$master getWidth]} continue
    $driver swapMaster $twin
    set trial [net_clock_slew $net $sinks]
    puts [format "clock net %s: %s reads %.1f ps" $net_name $name $trial]
    $driver swapMaster $master
    if {$trial <= $target} {
      set chosen $twin
      break
    }
  }
  if {$chosen ne ""} {
    replace_cell [$driver getName] [$chosen getName]
    puts [format "clock net %s: driver %s from %s to %s, %.1f ps to %.1f ps" $net_name [$driver getName] \
      [$master getName] [$chosen getName] $slew [net_clock_slew $net $sinks]]
    incr resized
    continue
  }
  # No buffer is enough: the driver moves to the centre of the net's clock pins
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![dict exists $sinks [$iterm getId]]} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      error "no place for the clock pin [get_full_name [dict get $sinks [$iterm getId]]]"
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [$driver getLocation] old_x old_y
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  puts [format "clock net %s: no buffer takes it under %s ps (%.1f ps now); driver %s moves from (%.2f, %.2f) to the centre of its %d clock pins (%.2f, %.2f) um" \
    $net_name $bound $slew [$driver getName] [microns $old_x] [microns $old_y] $count [microns $x] [microns $y]]
  incr moved
}
puts "clock pins: $resized drivers resized, $moved moved: [elapsed $start]"

report_corner_slacks edited

# Legalize only the new, resized and moved cells: the others are locked around the placer
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_master_type BLOCK
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $platform(FILL_CELLS)
global_connect
set_master_type CORE

# Take the wires off every net of a new, resized or moved instance, and off the nets of pins that an earlier
# attempt's router found without an access point (ECO_ACCESS_PINS, as in the timing ECO)
set changed 0
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  if {[[$inst getMaster] getName] in $platform(FILL_CELLS)} continue
  incr changed
  puts "changed: $name [lindex $state 0] at [microns [lindex $state 1 0]] [microns [lindex $state 1 1]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS)]
  set names [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach name $names {
    set slash [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "closing ECO: no net on the pin $name"
    }
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    puts "closing ECO takes the wires off [$net getName] too, for $name without access point in an earlier attempt"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closing ECO changed $changed instances and takes the wires off [dict size $touched] nets: [join [dict keys $touched] { }]"
global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORTS)/congestion_eco_close.rpt
set_master_type BLOCK

set start [clock seconds]
detailed_route -output_drc $::env(ROUTE_REPORTS)/eco_close_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)
puts "detailed_route: [elapsed $start]"

foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "Renamed net $name to ${name}_net"
  }
}
check_placement
report_cell_figures eco_close
save_stage
