# Timing ECO on the routed database: repair slew, setup and hold, legalize only the new and resized cells, take the
# wires off their nets and route those nets again, the router carrying on from the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
read_db $::env(STAGE_INPUT)
file mkdir $::env(ROUTE_REPORTS)

# Time the extracted wires at both corners
set ::clock_tree_built 1
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
read_constraints
report_corner_slacks routed
report_tns
report_check_types -max_slew -violators
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# Note each instance's master and place
proc instance_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Layers for the incremental global route; clock nets keep CLOCK_MIN_ROUTING_LAYER and above where it is set
set clock_min_layer $::env(MIN_ROUTING_LAYER)
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)]} {
  set clock_min_layer $::env(CLOCK_MIN_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $clock_min_layer-$::env(MAX_ROUTING_LAYER)

# Keep the top layer's capacity, as the routing stage does
set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) $::env(ROUTE_TOP_LAYER_ADJUSTMENT)

# Repair slew, setup and hold between the routes
# An empty ECO_SETUP_MARGIN leaves setup out, for a level that meets it; hold repair then keeps setup slack at 0.
set start [clock seconds]
remove_fillers
set before [instance_states]

# Route the hardened blocks as cells, as the routing stage does
set_master_type CORE
global_route -start_incremental

# The repairs time the extracted wires with the placement estimate under them, so that each net that a repair
# changes gets the estimate in place of its extracted wires. With the extracted wires alone, a net that the slew
# repair split kept its whole extracted wire: in run top-15 the write buffer's register cfg_write_data[34], whose
# far loads the slew repair put behind a buffer, kept 21.7 fF of the 1.4 fF that was left, and the hold repair saw
# +126 ps where sign-off then read -7.2 ps on eight of its loads. The estimate goes after the incremental global
# route's start, which otherwise stops the repair with EST-0104.
estimate_parasitics -placement
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
report_corner_slacks estimated
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
puts "repair_design: [elapsed $start]"
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  puts "repair_timing -setup: [elapsed $start]"
}
set hold_options {}
if {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)]} {
  lappend hold_options -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
}
# A repair that reaches its buffer limit (RSZ-0060) keeps the buffers it placed, so that the stage goes on and
# sign-off reports the hold that is left.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$hold_options} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "repair_timing -hold stopped at its buffer limit: $message"
}
puts "repair_timing -hold: [elapsed $start]"
report_corner_slacks repaired
report_check_types -max_slew -violators

# Legalize only the new and resized cells: the others are locked around the placer, so that their nets keep
# their wires and the router stays local (run tile-06 moved 730 unchanged cells and rerouted the whole tile).
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO locks [llength $locked] unchanged instances for legalization"
set_master_type BLOCK
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill the rows again before routing, since decap placed after routing can break spacing to the wires
filler_placement $platform(FILL_CELLS)
global_connect
set_master_type CORE

# Take the wires off every net of a new, resized or moved instance
set changed 0
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  if {[[$inst getMaster] getName] in $platform(FILL_CELLS)} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# Nets on the pins that an earlier attempt's router found without an access point (DRT-1231) lose their wires too.
# The router stops on such a pin of a net that the ECO did not touch, and routes it once its wires are gone.
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS)]
  set names [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach name $names {
    set slash [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net on the pin $name"
    }
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    puts "ECO takes the wires off [$net getName] too, for $name without access point in an earlier attempt"
  }
}
# ECO_REROUTE all takes the wires off every net but the supplies, so that the router routes the whole level afresh
# on its guides. By the router's source, a net that keeps its wires goes through its search and repair from the
# first iteration, which takes each pin that an end of the net's wires touches in a worker and stops on DRT-1231
# when none of that pin's access points lies in that worker: runs top-15, top-16, signoff-01 and signoff-03
# stopped so on six pins of nets that the ECO did not touch, one pin per attempt of 6 to 42 minutes. A net without wires is routed from its access
# points as in the routing stage, which has not stopped on DRT-1231 in any run.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
  puts "ECO takes the wires off every signal and clock net, to route the level afresh"
} elseif {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne "changed"} {
  error "ECO: ECO_REROUTE is '$::env(ECO_REROUTE)', not 'changed' or 'all'"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO changed $changed instances and takes the wires off [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORTS)/congestion_eco.rpt
set_master_type BLOCK
puts "repair: [elapsed $start]"
report_cell_figures eco

# Route the nets without wires; the router keeps the other nets' wires and works on their markers too
set start [clock seconds]
detailed_route -output_drc $::env(ROUTE_REPORTS)/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)
puts "detailed_route: [elapsed $start]"

# Rename each net that shares its name with an instance, as the routing stage does
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "Renamed net $name to ${name}_net"
  }
}

check_placement
report_cell_figures eco
save_stage
