# Tile and SRAM placement

source [file join [file dirname [info script]] load.tcl]
load_stage

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set tile [[ord::get_db] findMaster ran_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set channel $::env(CHANNEL_WIDTH)
set edge_margin [expr {($die_height - 4 * $tile_height - 3 * $channel) / 2}]

# Place the tiles in two stacks
# The west stack is mirrored so that every hub port faces the hub column. The scan chains run through tiles
# 0 to 7 in series, so tiles 0 to 3 go down the west stack and tiles 4 to 7 come back up the east stack.
# place_macro moves each tile onto the track grid, so the east stack starts a little short of the die edge and
# the channels are planned a little under their limit.
set tiles {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "ran_tile"} {
    continue
  }
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> number]} {
    error "Tile instance [$inst getName] has no tile number"
  }
  dict set tiles $number $inst
}
if {[dict size $tiles] != 8} {
  error "Found [dict size $tiles] tiles, expected 8"
}
foreach {number stack level} {0 west 0 1 west 1 2 west 2 3 west 3 4 east 3 5 east 2 6 east 1 7 east 0} {
  set inst [dict get $tiles $number]
  set y [expr {$die_height - $edge_margin - $tile_height - $level * ($tile_height + $channel)}]
  if {$stack eq "west"} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $tile_width - 0.05}] $y] -orientation R0
  }
}

# Check the tiles against the die and the channel limit
set boxes {}
foreach number [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $number]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  puts [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  dict set boxes $number $box
}
foreach {upper lower} {0 1 1 2 2 3 7 6 6 5 5 4} {
  set gap [microns [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
  if {$gap > $::env(CHANNEL_LIMIT)} {
    error [format "Channel between u_tile%d and u_tile%d is %.3f um, over %.1f um" $upper $lower $gap $::env(CHANNEL_LIMIT)]
  }
  puts [format "Channel u_tile%d to u_tile%d %.3f um" $upper $lower $gap]
}

# Find the SRAMs by their wrapper instance names
set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_wcb_data0|u_wcb_data1|u_wcb_tag|u_tag_table|u_rob)[./]u_macro$} [$inst getName] -> name]} {
    dict set srams $name $inst
  }
}
if {[dict size $srams] != 5} {
  error "Found SRAMs [dict keys $srams], expected five"
}

# Stack the SRAMs on the hub column's center line, from the south edge up
# The response side's SRAMs face east and the request side's face west, so that their pins split the hub logic
# between the two halves of the column. The SRAMs' pins are on their sides, so they stand close together and
# leave the north end of the column to the host interface.
set hub_center [expr {$tile_width + ($die_width - 2 * $tile_width) / 2}]
set gap 1.08
set y [expr {[microns [[[block] getCoreArea] yMin]] + $gap}]
foreach {name orientation} {u_wcb_data1 R0 u_wcb_data0 R0 u_wcb_tag R0 u_tag_table MY u_rob MY} {
  set inst [dict get $srams $name]
  set master [$inst getMaster]
  set x [expr {$hub_center - [microns [$master getWidth]] / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%s %s %s at (%.3f, %.3f)" $name [$master getName] $orientation $x $y]
  set y [expr {$y + [microns [$master getHeight]] + $gap}]
}
puts [format "North end of the hub column %.1f um" [expr {$die_height - $y}]]

save_stage
