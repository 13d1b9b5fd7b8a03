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
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
if {$::env(ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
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
