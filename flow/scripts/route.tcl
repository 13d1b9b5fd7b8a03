# Routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Read both corners against the built tree
read_corner_libraries
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
file mkdir $::env(ROUTE_REPORTS)

# Route the hardened blocks as cells
# The global router blocks the layer above a block's top obstruction when that is the top routing layer, which
# would leave no M7 over the tiles for the leaf wires. As an ordinary cell a tile blocks only its own shapes
# (M1 to M6). Detailed placement and the later stages see it as a block again.
set_master_type CORE

# Route globally
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) $::env(ROUTE_TOP_LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(ROUTE_REPORTS)/congestion.rpt
puts "global_route: [elapsed $start]"

# Time the global routes
# The SDC is read again on the routes, since its port delays count from the register nearest the mean arrival.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_corner_slacks global_route
report_tns
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1

# Split a clock net whose far registers see more than the limit's slew on the global routes
# The registers of the net whose slew is above the near bound get a buffer of their own at their centre, so that
# the long wire ends at one buffer input instead of at their clock pins. Sign-off holds clock pins to 60 ps at the
# typical corner; the global routes' slow-corner estimate ranked the same pins worst and read 74.8 ps where the
# extracted typical corner read 61.7 ps (run top-14).
# limit and near are in ps, the unit of the Liberty files
proc repair_clock_sink_slew {limit near} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [get_property $pin slew_max] <= $near} continue
      lappend far [get_full_name $pin]
      lassign [[$iterm getInst] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set location [list [microns [expr {$x / [llength $far]}]] [microns [expr {$y / [llength $far]}]]]
    insert_buffer -load_pins [get_pins $far] -buffer_cell $::env(ROUTE_CLOCK_SLEW_BUFFER) -location $location \
      -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
    puts "Clock net $name: a buffer at $location drives [llength $far] far pins"
    incr count
  }
  puts "$count clock nets split for slew"
}

# Repair setup and hold on the global routes, then route again
# Incremental routing after each move took over half an hour for 2,300 hold endpoints at the top, so the
# repairs run on the first routes and the nets are routed again once.
# With ROUTE_INCREMENTAL only the nets that the repair changed are routed again, so that every clock route stays as
# it was timed. On run top-05's trees, routing all nets again moved one tile's clock pin 35 ps later and left the
# worst setup slack between -57 and -120 ps, depending on the repair's margin. Routed incrementally, the same trees
# read -7.8 ps.
set start [clock seconds]
if {$::env(ROUTE_INCREMENTAL)} {
  global_route -start_incremental
}
# With ROUTE_REPAIR_FROZEN the repairs time the global routes' parasitics as written to a file and read back, and
# each net that a repair changes gets the placement estimate. With the global routes as the estimate's source, the
# repair legalized and routed the changed nets again after each of its passes: at the top, hold repair placed about
# 500 buffers in 16 minutes for 2,512 endpoints (run top-15's first attempts), where the timing ECO, which reads
# extracted parasitics from a file, placed 2,361 in 1.4 minutes (run top-14).
if {[info exists ::env(ROUTE_REPAIR_FROZEN)] && $::env(ROUTE_REPAIR_FROZEN)} {
  # The estimate writes one file for each corner, named after it
  set frozen $::env(ROUTE_REPORTS)/global_route.spef
  estimate_parasitics -global_routing -spef_file $frozen
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $frozen]_$corner.spef
  }
  report_corner_slacks frozen
}
if {[info exists ::env(ROUTE_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
}
if {[info exists ::env(ROUTE_CLOCK_SLEW_LIMIT)]} {
  repair_clock_sink_slew $::env(ROUTE_CLOCK_SLEW_LIMIT) $::env(ROUTE_CLOCK_SLEW_NEAR)
}
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
if {$::env(ROUTE_HOLD_REPAIR)} {
  # A repair that reaches its buffer limit (RSZ-0060) keeps the buffers that it placed, and the stage goes on
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    puts "repair_timing -hold stopped at its buffer limit: $message"
  }
}
set_master_type BLOCK
detailed_placement
set_master_type CORE
puts "repair: [elapsed $start]"
set start [clock seconds]
if {$::env(ROUTE_INCREMENTAL)} {
  global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORTS)/congestion_repair.rpt
} else {
  global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(ROUTE_REPORTS)/congestion_repair.rpt
}
puts "global_route again: [elapsed $start]"
set_master_type BLOCK

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_corner_slacks repair
report_macro_arrivals repair core_clk
report_tns
report_cell_figures repair

# Fill every row with decap and filler cells
# Each gap takes fill of its neighbours' threshold voltage, so all three flavours are offered.
filler_placement $platform(FILL_CELLS)
global_connect
check_placement
save_stage
