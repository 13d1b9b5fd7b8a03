# Top pin plan

# Tiles by number
set tiles {}
foreach inst [[block] getInsts] {
  if {[regexp {^u_tile([0-7])$} [$inst getName] -> number]} {
    dict set tiles $number $inst
  }
}

# The hub column lies between the two stacks
set hub_west 0
set hub_east $die_width
dict for {number inst} $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set hub_west [expr {max($hub_west, [microns [$box xMax]])}]
  } else {
    set hub_east [expr {min($hub_east, [microns [$box xMin]])}]
  }
}

# Tracks of a layer that the supply straps leave free over a stretch across them
# A vertical layer's tracks are x values, free of straps between two heights; a horizontal layer's are y values,
# free between two x values.
proc free_tracks {layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set blocked {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical} {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along_min along_max across_min across_max
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along_min along_max across_min across_max
        }
        if {$along_max <= [dbu $low] || $along_min >= [dbu $high]} {
          continue
        }
        # A strap wider than a wire needs the spacing table's wider spacing, which run top-04 showed: pins at the
        # minimum spacing from the M7 straps left 498 router markers.
        set width [expr {min([$box getDX], [$box getDY])}]
        set run [expr {max([$box getDX], [$box getDY])}]
        set clearance [expr {[$layer getSpacing $width $run] + [$layer getWidth] / 2}]
        lappend blocked [list [expr {$across_min - $clearance}] [expr {$across_max + $clearance}]]
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set grid [[block] findTrackGrid $layer]
  set free {}
  set next 0
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    while {$next < [llength $blocked] && [lindex $blocked $next 1] <= $track} {
      incr next
    }
    set open 1
    for {set other $next} {$other < [llength $blocked] && [lindex $blocked $other 0] < $track} {incr other} {
      if {[lindex $blocked $other 1] > $track} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# The free track nearest to a coordinate that no other pin of the same row has taken
# With a gcell limit, a track is skipped once its global routing cell holds that many less than its free tracks,
# so that the leaf wires over a tile spread to the router's capacity.
proc take_track {tracks row x {gcell 0} {spare 0} {capacity {}}} {
  global taken gcell_use gcell_free
  set low [lsearch -sorted -integer -bisect $tracks $x]
  set high [expr {$low + 1}]
  while {$low >= 0 || $high < [llength $tracks]} {
    set below [expr {$low >= 0 ? [lindex $tracks $low] : -1}]
    set above [expr {$high < [llength $tracks] ? [lindex $tracks $high] : -1}]
    if {$above < 0 || ($below >= 0 && $x - $below <= $above - $x)} {
      set track $below
      incr low -1
    } else {
      set track $above
      incr high
    }
    if {[dict exists $taken $row $track]} {
      continue
    }
    if {$gcell > 0} {
      set cell [expr {$track / $gcell}]
      if {![dict exists $gcell_free $row $cell]} {
        set count 0
        foreach other $capacity {
          if {$other / $gcell == $cell} {
            incr count
          }
        }
        dict set gcell_free $row $cell $count
      }
      set used [expr {[dict exists $gcell_use $row $cell] ? [dict get $gcell_use $row $cell] : 0}]
      if {$used >= [dict get $gcell_free $row $cell] - $spare} {
        continue
      }
      dict set gcell_use $row $cell [expr {$used + 1}]
    }
    dict set taken $row $track 1
    return $track
  }
  error "no free track left in row $row"
}

# Free tracks along the die edges and over the channels
set die_top [[[block] getDieArea] yMax]
set die_bottom [[[block] getDieArea] yMin]
set length $::env(PIN_LENGTH)
set tracks(north) [free_tracks M5 [expr {$die_height - $length}] $die_height]
set tracks(south) [free_tracks M5 0 $length]
proc column_tracks {tracks column} {
  global hub_west hub_east
  set kept {}
  foreach x $tracks {
    if {($column eq "west" && $x < [dbu $hub_west]) || ($column eq "east" && $x > [dbu $hub_east])} {
      lappend kept $x
    }
  }
  return $kept
}
set taken {}
set gcell_use {}
set gcell_free {}

# Host port, clocks, resets and scan at the north edge of the hub column
# Chains 0 to 7 enter tile 0 at the west stack's north end and leave tile 7 at the east stack's, so their
# ports sit at the ends of the row. The clocks and resets are in the middle, between the host request and
# the host response.
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set north_ports [concat \
  [bus scan_in 0 7] \
  host_req_valid host_req_ready [bus host_req_data 0 127] \
  core_clk host_clk core_rst_n host_rst_n scan_en \
  host_rsp_valid host_rsp_ready [bus host_rsp_status 0 1] [bus host_rsp_data 0 63] \
  [bus scan_in 8 12] [bus scan_out 8 12] \
  [bus scan_out 0 7]]
set from [expr {$hub_west + 1.0}]
set step [expr {($hub_east - 1.0 - $from) / [llength $north_ports]}]
set index 0
foreach port $north_ports {
  set x [dbu [expr {$from + ($index + 0.5) * $step}]]
  place_edge_pin $port north M5 [microns [take_track $tracks(north) north $x]]
  incr index
}

# Tile pin on each leaf port's net, or behind the port's buffer
proc tile_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ran_tile"} {
      return $iterm
    }
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  foreach iterm [[[lindex $iterms 0] getInst] getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && $other ne $net && [$other getSigType] eq "SIGNAL"} {
      foreach pin [$other getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq "ran_tile"} {
          return $pin
        }
      }
    }
  }
  return ""
}

# Leaf of a leaf port bit, from its name
proc leaf_number {port} {
  regexp {^(leaf_[a-z_]+)\[([0-9]+)\]$} $port -> bus bit
  switch $bus {
    leaf_req_data { return [expr {$bit / 118}] }
    leaf_rsp_data { return [expr {$bit / 76}] }
    default { return $bit }
  }
}

# Leaf pins by tile edge
set die_middle [expr {($die_top + $die_bottom) / 2}]
set edges {}
foreach bterm [[block] getBTerms] {
  set port [$bterm getName]
  if {![string match leaf_* $port]} {
    continue
  }
  set target [tile_pin [$bterm getNet]]
  if {$target eq ""} {
    error "$port reaches no tile pin, straight or through its buffer"
  }
  set tile [$target getInst]
  set tile_box [$tile getBBox]
  set pin_box [$target getBBox]
  if {[$pin_box yMax] >= [$tile_box yMax]} {
    set side north
  } elseif {[$pin_box yMin] <= [$tile_box yMin]} {
    set side south
  } else {
    error "[$tile getName]/[[$target getMTerm] getName] is on neither long edge"
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  dict lappend edges "[$tile getName] $side" [list $port $x [leaf_number $port]]
}

# Tiles between a tile edge and a die edge
proc tiles_between {tile_box side} {
  global tiles
  set count 0
  dict for {number inst} $tiles {
    set box [$inst getBBox]
    if {[$box xMin] >= [$tile_box xMax] || [$box xMax] <= [$tile_box xMin]} {
      continue
    }
    if {($side eq "north" && [$box yMin] >= [$tile_box yMax]) || ($side eq "south" && [$box yMax] <= [$tile_box yMin])} {
      incr count
    }
  }
  return $count
}

# Escape tracks of a channel at the stack's outer edge, sorted from south to north
proc escape_tracks {channel_low channel_high side_edge} {
  set tracks {}
  set margin [dbu $::env(LEAF_ESCAPE_CLEARANCE)]
  foreach layer_name $::env(LEAF_ESCAPE_LAYERS) {
    set reach [expr {$side_edge eq "west" ? [list 0 $::env(PIN_LENGTH)] : [list [expr {$::die_width - $::env(PIN_LENGTH)}] $::die_width]}]
    foreach y [free_tracks $layer_name {*}$reach] {
      if {$y > $channel_low + $margin && $y < $channel_high - $margin} {
        lappend tracks [list $y $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $tracks]
}

# Channel beside a tile edge, as its lower and upper edge
proc channel_of {tile_box side} {
  global tiles
  set edge_y [expr {$side eq "north" ? [$tile_box yMax] : [$tile_box yMin]}]
  set neighbor_y ""
  dict for {number inst} $tiles {
    set box [$inst getBBox]
    if {[$box xMin] >= [$tile_box xMax] || [$box xMax] <= [$tile_box xMin]} {
      continue
    }
    if {$side eq "north" && [$box yMin] >= $edge_y && ($neighbor_y eq "" || [$box yMin] < $neighbor_y)} {
      set neighbor_y [$box yMin]
    }
    if {$side eq "south" && [$box yMax] <= $edge_y && ($neighbor_y eq "" || [$box yMax] > $neighbor_y)} {
      set neighbor_y [$box yMax]
    }
  }
  return [list [expr {min($edge_y, $neighbor_y)}] [expr {max($edge_y, $neighbor_y)}]]
}

# Leaf pins on the die edges
# Tiles 0, 1, 6 and 7 take the north edge and tiles 2 to 5 the south edge. A leaf edge that faces the die edge
# gets M5 pins in line with its tile pins. The other leaf wires run straight over the tiles on M7, each to the
# free M7 track nearest to its tile pin, so that the M7 tracks over an outer tile carry three leaf edges. The
# pins of each channel nearest to the stack's outer edge run along the channel instead, to pins on that edge on
# LEAF_ESCAPE_LAYERS. LEAF_ESCAPE_LEAVES whole leaves of each channel side go that way, which
# keeps the M7 load over the outer tiles within the budget of the specification's floorplan section.
if {$::env(LEAF_PIN_PLAN) ni {die_edge channel}} {
  error "LEAF_PIN_PLAN is $::env(LEAF_PIN_PLAN), not die_edge or channel"
}
set channel_edges {}
set die_edge_count 0
set over_count 0
set escape_count 0
set channels {}
dict for {key pins} $edges {
  lassign $key name side
  set tile [[block] findInst $name]
  set tile_box [$tile getBBox]
  set tile_middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
  set die_side [expr {$tile_middle > $die_middle ? "north" : "south"}]
  set stack_edge [expr {[$tile getOrient] eq "MY" ? "west" : "east"}]
  set pins [lsort -integer -index 1 $pins]
  if {$side eq $die_side && [tiles_between $tile_box $side] == 0} {
    foreach pin $pins {
      lassign $pin port x
      place_edge_pin $port $die_side M5 [microns [take_track $tracks($die_side) $die_side $x]]
      incr die_edge_count
    }
    continue
  }
  if {$::env(LEAF_PIN_PLAN) eq "channel"} {
    lappend channel_edges [list $tile_box $side $pins]
    continue
  }
  if {$stack_edge eq "east"} {
    set pins [lreverse $pins]
  }
  dict lappend channels "[channel_of $tile_box $side] $stack_edge" [list $side $die_side $pins]
}

# A pin on a side edge exactly on a given track
# place_pin snaps M2 pins to one of M2's track patterns, which stacked the channel's pins onto a few tracks and
# moved them up to 21 um along the edge, so these pins are made in the database.
proc make_edge_pin {port side layer_name y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set length [dbu $::env(PIN_LENGTH)]
  set die [[block] getDieArea]
  set x_low [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $length}]
  set bterm [[block] findBTerm $port]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_low [expr {$y - $half_width}] [expr {$x_low + $length}] [expr {$y + $half_width}]
  $bpin setPlacementStatus PLACED
}

# Escaping pins along their channels
# The pins of the tile above a channel take its tracks from the top down and those of the tile below from the
# bottom up, each tile's pins nearest to the outer edge first, so that the wires do not cross.
set crossing {}
dict for {key groups} $channels {
  lassign $key low high stack_edge
  set tracks_here [escape_tracks $low $high $stack_edge]
  set bottom 0
  set top [expr {[llength $tracks_here] - 1}]
  foreach group $groups {
    lassign $group side die_side pins

    # Take whole leaves, those nearest to the outer edge
    set leaf_order {}
    foreach pin $pins {
      if {[lindex $pin 2] ni $leaf_order} {
        lappend leaf_order [lindex $pin 2]
      }
    }
    set escaping [lrange $leaf_order 0 [expr {$::env(LEAF_ESCAPE_LEAVES) - 1}]]
    set leaving {}
    set staying {}
    foreach pin $pins {
      if {[lindex $pin 2] in $escaping} {
        lappend leaving $pin
      } else {
        lappend staying $pin
      }
    }
    foreach pin $leaving {
      if {$bottom > $top} {
        error "the channel from [microns $low] to [microns $high] um has too few tracks for its escaping leaf pins"
      }
      if {$side eq "north"} {
        lassign [lindex $tracks_here $bottom] y layer_name
        incr bottom
      } else {
        lassign [lindex $tracks_here $top] y layer_name
        incr top -1
      }
      make_edge_pin [lindex $pin 0] $stack_edge $layer_name $y
      incr escape_count
    }

    # Wires over the tiles, by the M7 tracks free from their channel to the die edge
    if {$die_side eq "north"} {
      set span [list [microns $low] $die_height]
    } else {
      set span [list 0 [microns $high]]
    }
    lappend crossing [list [expr {[lindex $span 1] - [lindex $span 0]}] $span $die_side $stack_edge \
      $staying]
  }
}

# Wires over the tiles, those from the channels farthest from their die edge first
# Their tracks must be free over more tiles, and the gcell limit counts the tracks over the outer tile, 5 to 10 um
# inside the die edge, where the straps are thinnest.
foreach group [lsort -real -decreasing -index 0 $crossing] {
  lassign $group distance span die_side stack_edge pins
  set over_tracks [column_tracks [free_tracks M7 {*}$span] $stack_edge]
  set edge_span [expr {$die_side eq "north" ? [list [expr {$die_height - 10}] [expr {$die_height - 5}]] : [list 5 10]}]
  set edge_tracks [column_tracks [free_tracks M7 {*}$edge_span] $stack_edge]
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin port x
    set track [take_track $over_tracks "$die_side $stack_edge" $x [dbu $::env(LEAF_GCELL)] $::env(LEAF_GCELL_SPARE) \
      $edge_tracks]
    place_edge_pin $port $die_side M7 [microns $track]
    incr over_count
  }
}

# Leaf pins inside the channels
# With LEAF_PIN_PLAN channel, a leaf edge that faces another tile gets M7 pins in its channel,
# CHANNEL_PIN_OFFSET from the tile, each on the free M7 track nearest to its tile pin. The packet-pipeline
# wiring lands on them from above. The die-edge plan left global route overflow at the tile edges and the stack
# ends (runs top-10 to top-13), so the flow builds this one.
set channel_count 0
set offset [dbu $::env(CHANNEL_PIN_OFFSET)]
set m7_width [microns [[[ord::get_db_tech] findLayer M7] getWidth]]
foreach edge $channel_edges {
  lassign $edge tile_box side pins
  set y [expr {$side eq "north" ? [$tile_box yMax] + $offset : [$tile_box yMin] - $offset}]
  set low [expr {$y - [dbu $length]}]
  set high [expr {$y + [dbu $length]}]
  set channel_tracks [free_tracks M7 [microns $low] [microns $high]]
  foreach pin $pins {
    lassign $pin port x
    set track [take_track $channel_tracks "channel $y" $x]
    place_pin -pin_name $port -layer M7 -location [list [microns $track] [microns $y]] \
      -pin_size [list $m7_width $length] -placed_status
    incr channel_count
  }
}
puts "Leaf pins: $die_edge_count on M5 in line with their tiles, $over_count on M7 over the tiles, $escape_count along the channels, $channel_count in the channels"
