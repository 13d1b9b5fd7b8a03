# Routing

source [file join [file dirname [info script]] load.tcl]

# Read both corners against the built tree
define_corners slow fast
foreach lib $platform(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $platform(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
file mkdir $::env(ROUTE_REPORTS)

# Worst setup and hold slack at each corner
proc report_corner_slacks {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      puts [format "%s: %s %s slack %s ps" $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# Route globally on M2 to M6
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(ROUTE_REPORTS)/congestion.rpt
puts "global_route: [elapsed $start]"

# Time the global routes
estimate_parasitics -global_routing
report_corner_slacks global_route
report_tns

# Repair setup and hold on the global routes
# Setup at the slow corner reads about 30 ps worse on the routes than on the placement estimate.
set start [clock seconds]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORTS)/congestion_repair.rpt
puts "repair: [elapsed $start]"

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_corner_slacks repair
report_tns
report_cell_figures repair

# Fill every row with decap and filler cells
# Each gap takes fill of its neighbours' threshold voltage, so all three flavours are offered.
filler_placement $platform(FILL_CELLS)
global_connect
check_placement
puts "Writing $::env(GLOBAL_ROUTE_OUTPUT)"
write_db $::env(GLOBAL_ROUTE_OUTPUT)

# Repair antennas
if {[check_antennas]} {
  repair_antennas
  check_antennas
}

# Route in detail
set start [clock seconds]
detailed_route -output_drc $::env(ROUTE_REPORTS)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "detailed_route: [elapsed $start]"
check_antennas

save_stage
