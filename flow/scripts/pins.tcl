# Pin placement

source [file join [file dirname [info script]] load.tcl]
load_stage

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# The track of a layer nearest to a coordinate along an edge
proc nearest_track {layer_name side along} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set index [expr {round(([dbu $along] - $origin) / double($pitch))}]
  return [microns [expr {$origin + $index * $pitch}]]
}

# Spread ports evenly over a stretch of one edge, cycling through the layers
proc spread_pins {ports side layers from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set taken {}
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set along [nearest_track $layer_name $side [expr {$from + ($index + 0.5) * $step}]]
    if {[dict exists $taken $layer_name,$along]} {
      error "spread_pins: $port and [dict get $taken $layer_name,$along] share a $layer_name track at $along"
    }
    dict set taken $layer_name,$along $port
    place_edge_pin $port $side $layer_name $along
    incr index
  }
}

proc place_edge_pin {port side layer_name along} {
  global die_width die_height
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set length $::env(PIN_LENGTH)
  set inner [expr {$length / 2}]
  switch $side {
    west { set location [list $inner $along]; set size [list $length $width] }
    east { set location [list [expr {$die_width - $inner}] $along]; set size [list $length $width] }
    south { set location [list $along $inner]; set size [list $width $length] }
    north { set location [list $along [expr {$die_height - $inner}]]; set size [list $width $length] }
  }
  place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

source $::env(PIN_PLAN)

# Every port has a pin
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}
puts "Placed [llength [[block] getBTerms]] pins"

save_stage
