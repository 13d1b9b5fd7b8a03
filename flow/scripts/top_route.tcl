# Top routing
# The tile's routing stage (route.tcl) routes every net again after its repair. At the top that moved clock wires:
# on run top-05's trees one tile's clock pin arrived 35 ps later after the second route, and the worst setup
# slack swung between -57 and -120 ps with the repair's margin. Here only the nets that the repair changes are
# routed again, incrementally, so that the clock routes stay as they were timed: the same trees then read -7.8 ps.
# Up to the repair this script repeats route.tcl, which the tile's routing stage depends on; the two are kept apart
# so that a change here does not rebuild the signed-off tile, and are to be folded together at its next rebuild.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Read both corners against the built tree
read_corner_libraries
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
file mkdir $::env(ROUTE_REPORTS)

# Route the tiles as cells
# The global router blocks a block's layer above its top obstruction when that is the top routing layer, so it
# would leave no M7 over the tiles for the leaf wires. As an ordinary cell the tile blocks only its own shapes
# (M1 to M6); the detailed router and later stages see it as a block again.
set tile_master [[ord::get_db] findMaster ran_tile]
$tile_master setType CORE

# Route globally
# Clock nets stay on CLOCK_MIN_ROUTING_LAYER and above, near the M5 on which the tree stage estimated them. On run
# top-05's trees, clocks routed on M2 to M7 left hold at -32.2 ps (slow) and -50.5 ps (fast) on the global routes,
# on M4 to M7 -9.3 and -23.0 ps, with setup after the repair at -7.8 and -10.5 ps.
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Keep M7's capacity over the tiles
# Its tracks there carry only the straight leaf wires, which the pin plan spreads to one track short of each
# global routing cell's free tracks.
set_global_routing_layer_adjustment M7 $::env(ROUTE_M7_ADJUSTMENT)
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

# Repair setup on the global routes, and route the changed nets again
# Hold is left to the tree stage: hold repair on the global routes took over 40 minutes at the top (run top-03).
set start [clock seconds]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
$tile_master setType BLOCK
detailed_placement
$tile_master setType CORE
global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORTS)/congestion_repair.rpt
$tile_master setType BLOCK
puts "repair and incremental route: [elapsed $start]"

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
