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

# Buffer the host port
buffer_ports

# Take the buffers off the leaf ports
# A leaf port's wire runs from its tile pin over the tiles to the die edge, where no cell can stand beside it.
set leaf_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match leaf_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "ran_tile"} {
      lappend leaf_buffers [[$iterm getInst] getName]
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  error "buffer_ports gave the leaf ports no buffer"
}
remove_buffers {*}$leaf_buffers
puts "Removed [llength $leaf_buffers] leaf port buffers"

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
