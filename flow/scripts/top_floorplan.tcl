# Top floorplan

source [file join [file dirname [info script]] load.tcl]

# Netlist with the tile and SRAM views
read_physical_libraries
read_libraries
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
read_constraints

# Drop the synthesis buffers, since repair after placement buffers for the real wires
remove_buffers

# Buffer the ports
# Each leaf port keeps its buffer, which the global placement stage puts in the channel beside its tile pin
# (top_leaf_buffers.tcl): the wire from the port pin (in the channel, or on the die edge with the die-edge plan)
# then ends in the channel, where it can jog to the tile pin.
buffer_ports
set leaf_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match leaf_* [$bterm getName]] && [llength [[$bterm getNet] getITerms]] == 1} {
    incr leaf_buffers
  }
}
if {$leaf_buffers != [llength [get_ports leaf_*]]} {
  error "buffer_ports gave $leaf_buffers of [llength [get_ports leaf_*]] leaf ports a buffer"
}

# Tile outline
set tile [[ord::get_db] findMaster ran_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
puts [format "Tile outline %.3f x %.3f um" $tile_width $tile_height]

# Size the die from two stacks of four tiles and the hub column
# The outer edges keep a few rows for the leaf port buffers, beyond the rows that the taps stage cuts around
# each tile. The width has a little slack because the tiles are placed on the track grid.
set site [[[ord::get_db] findMaster $platform(TAP_CELL_NAME)] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set stack_height [expr {4 * $tile_height + 3 * $::env(CHANNEL_WIDTH)}]
set die_height [expr {ceil(($stack_height + 2 * $::env(EDGE_ROWS) * $row_height) / $row_height) * $row_height}]
set die_width [expr {ceil((2 * $tile_width + $::env(HUB_WIDTH) + 0.1) / $site_width) * $site_width}]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# Keep the outer rails off the die edge, where their vias would be cut
set rail_inset [expr {2 * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $rail_inset $die_width [expr {$die_height - $rail_inset}]] \
  -site $::env(PLACE_SITE)
source $platform(MAKE_TRACKS)

save_stage
