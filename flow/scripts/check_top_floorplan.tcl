# Top floorplan and scan targets

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)
source $::env(TARGETS)

# Deliberately broken inputs, to see the check fail
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

source [file join [file dirname [info script]] verdict.tcl]

# Groups of items to check on this stage's database
set all_groups {outline macros keepout pins layers scan}
set groups $all_groups
if {[info exists ::env(CHECK_GROUPS)] && $::env(CHECK_GROUPS) ne ""} {
  set groups $::env(CHECK_GROUPS)
}
foreach group $groups {
  if {$group ni $all_groups} {
    error "unknown check group $group (known: $all_groups)"
  }
}
puts "Checking [join $groups {, }] on $::env(STAGE_INPUT)"
set skipped {}
foreach group $all_groups {
  if {$group ni $groups} {
    lappend skipped $group
  }
}

set tech [ord::get_db_tech]
set die [[block] getDieArea]
set core [[block] getCoreArea]

# Read a figure of the locked limits
proc limit {pattern what} {
  global target
  set file [open $target(limits)]
  set text [read $file]
  close $file
  if {![regexp $pattern $text -> value]} {
    error "$target(limits) gives no $what"
  }
  return $value
}
set die_area_max [limit {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} "die area goal"]
set top_layer [limit {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} "routing top layer"]

# Find the tiles and their stacks
set tiles {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "ran_tile"} {
    if {![regexp {^u_tile(\d+)$} [$inst getName] -> number]} {
      error "tile instance [$inst getName] has no tile number"
    }
    dict set tiles $number $inst
  }
}
set stacks {}
set numbers {}
foreach {number orientation stack place} $target(tiles) {
  dict lappend stacks $stack $number
  lappend numbers $number
}
if {[lsort -integer [dict keys $tiles]] ne [lsort -integer $numbers]} {
  error "found tiles [lsort -integer [dict keys $tiles]], expected [lsort -integer $numbers]"
}

# The hub column lies between the west stack's east edge and the east stack's west edge
set hub_west [$die xMin]
set hub_east [$die xMax]
foreach number [dict get $stacks west] {
  set hub_west [expr {max($hub_west, [[[dict get $tiles $number] getBBox] xMax])}]
}
foreach number [dict get $stacks east] {
  set hub_east [expr {min($hub_east, [[[dict get $tiles $number] getBBox] xMin])}]
}

# Find the SRAMs
set srams {}
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[regexp $target(sram_pattern) [$inst getName] -> name]} {
    dict set srams $name $inst
  }
}

# Tiles of a stack from the north
proc north_to_south {numbers} {
  global tiles
  return [lsort -command {apply {{a b} {
    global tiles
    expr {[[[dict get $tiles $b] getBBox] yMin] - [[[dict get $tiles $a] getBBox] yMin]}
  }}} $numbers]
}

# Outline
if {"outline" in $groups} {
  puts "Checking the outline"
  set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  verdict [expr {$area <= $die_area_max}] outline/area \
    [format "die %.3f x %.3f um, %.0f um2 (at most %g)" [microns [$die dx]] [microns [$die dy]] $area $die_area_max]

  dict for {stack members} $stacks {
    set order [north_to_south $members]
    foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
      set gap [microns [expr {[[[dict get $tiles $upper] getBBox] yMin] - [[[dict get $tiles $lower] getBBox] yMax]}]]
      verdict [expr {$gap > 0 && $gap <= $target(channel_max)}] "outline/channel/u_tile$upper-u_tile$lower" \
        [format "%.3f um (at most %g)" $gap $target(channel_max)]
    }
  }
}

# Macro orientation and order
if {"macros" in $groups} {
  puts "Checking the macros"
  foreach {number orientation stack place} $target(tiles) {
    set inst [dict get $tiles $number]
    set box [$inst getBBox]
    set side [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] ? "west" : "east"}]
    set found [expr {[lsearch [north_to_south [dict get $stacks $stack]] $number] + 1}]
    verdict [expr {[$inst getOrient] eq $orientation && $side eq $stack && $found == $place}] "macro/u_tile$number" \
      [format "%s in the %s stack, number %d from the north (target %s, %s, %d)" \
        [$inst getOrient] $side $found $orientation $stack $place]
  }

  # The side that an SRAM's signal pins face, from their placed shapes
  set hub_center [expr {($hub_west + $hub_east) / 2}]
  set expected {}
  foreach {name orientation facing} $target(srams) {
    lappend expected $name
  }
  if {[lsort [dict keys $srams]] ne [lsort $expected]} {
    verdict 0 macro/srams "found [lsort [dict keys $srams]], expected [lsort $expected]"
  }
  set south_up [lsort -command {apply {{a b} {
    global srams
    expr {[[[dict get $srams $a] getBBox] yMin] - [[[dict get $srams $b] getBBox] yMin]}
  }}} [dict keys $srams]]
  foreach {name orientation facing} $target(srams) {
    if {![dict exists $srams $name]} {
      continue
    }
    set inst [dict get $srams $name]
    set box [$inst getBBox]
    set pins_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set faces [expr {$count && $pins_x / $count < $center ? "west" : "east"}]
    set offset [microns [expr {round($center - $hub_center)}]]
    set place [expr {[lsearch $south_up $name] + 1}]
    set expected_place [expr {[lsearch $expected $name] + 1}]
    verdict [expr {[$inst getOrient] eq $orientation && $faces eq $facing && $place == $expected_place &&
        abs($offset) <= $target(sram_center_tolerance)}] "macro/$name" \
      [format "%s facing %s, number %d from the south, %.3f um off the hub column's center line (target %s, %s, %d)" \
        [$inst getOrient] $faces $place $offset $orientation $facing $expected_place]
  }
  set others [expr {[llength $macros] - [dict size $tiles] - [dict size $srams]}]
  verdict [expr {$others == 0}] macro/others "$others macros besides the tiles and SRAMs"
}

# Keep-outs: rows and cells clear of every macro
if {"keepout" in $groups} {
  puts "Checking the keep-outs"
  set tightest ""
  set tightest_gap ""
  set halos 0
  foreach macro $macros {
    set keep [$macro getBBox]
    set gap ""
    foreach row [[block] getRows] {
      set box [$row getBBox]
      set dx [expr {max([$keep xMin] - [$box xMax], [$box xMin] - [$keep xMax], 0)}]
      set dy [expr {max([$keep yMin] - [$box yMax], [$box yMin] - [$keep yMax], 0)}]
      set distance [expr {max($dx, $dy)}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
      incr halos
      set gap [expr {max($gap eq "" ? 0 : $gap, min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]))}]
    }
    if {$gap ne "" && ($tightest_gap eq "" || $gap < $tightest_gap)} {
      set tightest_gap $gap
      set tightest [$macro getName]
    }
  }
  if {[llength [[block] getRows]] == 0} {
    verdict 0 keepout/rows "the database has no rows"
  } else {
    verdict [expr {$tightest_gap >= [dbu $target(row_keepout)]}] keepout/rows \
      [format "rows or halos keep %.3f um from every macro, least at %s (at least %g), %d macros with a halo, %d placement blockages" \
        [microns $tightest_gap] $tightest $target(row_keepout) $halos [llength [[block] getBlockages]]]
  }

  set overlaps 0
  set outside 0
  set placed 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr placed
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
        incr overlaps
        if {$overlaps <= 5} {
          puts "  [$inst getName] overlaps [$macro getName]"
        }
      }
    }
  }
  verdict [expr {$overlaps == 0}] keepout/cells "$overlaps of $placed placed cells overlap a macro"
  verdict [expr {$outside == 0}] keepout/core "$outside of $placed placed cells outside the core"
}

# Where a pin box misses its edge, span or layer, or an empty string
proc pin_fault {box side layers from to} {
  global die
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    return "outside the die"
  }
  set touches [dict create \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $touches $side]} {
    return "not on the $side edge"
  }
  set low [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  set high [expr {$side in {west east} ? [$box yMax] : [$box xMax]}]
  if {$low < $from || $high > $to} {
    return [format "outside %.3f to %.3f um" [microns $from] [microns $to]]
  }
  if {$layer ni $layers} {
    return "on $layer, not [join $layers /]"
  }
  return ""
}

# The channel beside a tile's leaf edge, from the tile edge to the next tile of its stack
proc leaf_channel {number edge} {
  global tiles
  set box [[dict get $tiles $number] getBBox]
  set edge_y [expr {$edge eq "north" ? [$box yMax] : [$box yMin]}]
  set far ""
  dict for {other inst} $tiles {
    set other_box [$inst getBBox]
    if {$other == $number || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
      continue
    }
    if {$edge eq "north" && [$other_box yMin] >= $edge_y && ($far eq "" || [$other_box yMin] < $far)} {
      set far [$other_box yMin]
    }
    if {$edge eq "south" && [$other_box yMax] <= $edge_y && ($far eq "" || [$other_box yMax] > $far)} {
      set far [$other_box yMax]
    }
  }
  if {$far eq ""} {
    return ""
  }
  return [list [expr {min($edge_y, $far)}] [expr {max($edge_y, $far)}]]
}

# Where a pin box misses its place in the channel, its tile's column or M7, or an empty string
# The pin's center must lie CHANNEL_PIN_OFFSET from its own tile's edge, within a pin length.
proc channel_pin_fault {box tile_box tile_edge} {
  if {[[$box getTechLayer] getName] ne "M7"} {
    return "on [[$box getTechLayer] getName], not M7"
  }
  set offset [dbu $::env(CHANNEL_PIN_OFFSET)]
  set place [expr {$tile_edge eq "north" ? [$tile_box yMax] + $offset : [$tile_box yMin] - $offset}]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($center - $place) > [dbu $::env(PIN_LENGTH)]} {
    return [format "%.3f um from its tile's $tile_edge edge, not %g" \
      [microns [expr {abs($center - ($tile_edge eq "north" ? [$tile_box yMax] : [$tile_box yMin]))}]] $::env(CHANNEL_PIN_OFFSET)]
  }
  if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} {
    return "outside its tile's column"
  }
  return ""
}

proc pin_place {box} {
  format "%s at (%.3f, %.3f)" [[$box getTechLayer] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin sides, spans and layers
if {"pins" in $groups} {
  puts "Checking the pins"
  set hub_pins 0
  set hub_wrong 0
  set leaf_pins {}
  set leaf_wrong {}
  set leaf_ports {}
  set shown {outer 0 inner 0}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    set leaf [leaf_pin $port]

    # Hub ports
    if {$leaf eq ""} {
      set matched 0
      foreach pattern $target(hub_ports) {
        if {[string match $pattern $port]} {
          set matched 1
        }
      }
      incr hub_pins
      set fault [expr {$matched ? "" : "has no target"}]
      if {$fault eq "" && [llength $boxes] == 0} {
        set fault "has no pin"
      }
      foreach box $boxes {
        if {$fault eq ""} {
          set fault [pin_fault $box $target(hub_side) $target(hub_layers) $hub_west $hub_east]
        }
      }
      if {$fault ne ""} {
        incr hub_wrong
        if {$hub_wrong <= 10} {
          puts "  $port $fault"
        }
      }
      continue
    }

    # Leaf ports
    lassign $leaf number leaf_number tile_pin
    if {![dict exists $tiles $number]} {
      error "$port belongs to tile $number, which the design lacks"
    }
    set tile [dict get $tiles $number]
    set tile_box [$tile getBBox]
    set iterm [$tile findITerm $tile_pin]
    if {$iterm eq "NULL"} {
      error "u_tile$number has no pin $tile_pin for $port"
    }
    set pin_box [$iterm getBBox]
    set tile_edge [expr {[$pin_box yMin] + [$pin_box yMax] > [$tile_box yMin] + [$tile_box yMax] ? "north" : "south"}]
    set side [dict get $target(leaf_side) $number]

    # The tile's leaf edge lies on the die edge when no tile of its stack is nearer to that edge
    set outer [expr {$tile_edge eq $side}]
    dict for {other inst} $tiles {
      set box [$inst getBBox]
      if {$other != $number && [$box xMin] < [$tile_box xMax] && [$tile_box xMin] < [$box xMax] &&
          (($side eq "north" && [$box yMin] >= [$tile_box yMax]) || ($side eq "south" && [$box yMax] <= [$tile_box yMin]))} {
        set outer 0
      }
    }
    set class [expr {$outer ? "outer" : "inner"}]
    set layer [dict get $target(leaf_layers) $class]
    dict set leaf_ports "$number $leaf_number" $class
    dict incr leaf_pins $class
    set fault [expr {[llength $boxes] ? "" : "has no pin"}]
    set where "without a pin"
    foreach box $boxes {
      if {$fault eq ""} {
        set fault [pin_fault $box $side $layer [$tile_box xMin] [$tile_box xMax]]
        set where [pin_place $box]

        # A pin of an inner leaf edge may instead leave along its channel to the stack's outer edge
        if {$fault ne "" && $class eq "inner"} {
          set channel [leaf_channel $number $tile_edge]
          if {$channel ne ""} {
            foreach {tile_number orientation stack place} $target(tiles) {
              if {$tile_number == $number} {
                break
              }
            }
            if {[pin_fault $box $stack $target(leaf_escape_layers) {*}$channel] eq ""} {
              set fault ""
            }
            if {$target(leaf_inner_plan) eq "channel" && [channel_pin_fault $box $tile_box $tile_edge] eq ""} {
              set fault ""
            }
          }
        }
      }
    }
    if {$fault ne ""} {
      dict incr leaf_wrong "$number $leaf_number"
      if {[dict get $shown $class] < 4 && [dict get $leaf_wrong "$number $leaf_number"] == 1} {
        dict incr shown $class
        puts "  $port of u_tile$number leaf $leaf_number ($tile_edge tile edge) is $where, $fault"
      }
    }
  }
  verdict [expr {$hub_pins > 0 && $hub_wrong == 0}] pins/hub \
    "$hub_wrong of $hub_pins host, clock, reset and scan pins off the north edge of the hub column or [join $target(hub_layers) /]"

  # Leaf ports by tile
  foreach number [lsort -integer [dict keys $tiles]] {
    set ports 0
    set wrong 0
    dict for {key count} $leaf_ports {
      if {[lindex $key 0] == $number} {
        incr ports
        if {[dict exists $leaf_wrong $key]} {
          incr wrong
        }
      }
    }
    puts "  u_tile$number: $wrong of $ports leaf ports off their places (die edge: [dict get $target(leaf_side) $number])"
  }

  # Leaf ports whose tile edge lies on their die edge, and those whose pins cross the stack
  foreach class {outer inner} {
    set ports 0
    set wrong 0
    set wrong_pins 0
    dict for {key port_class} $leaf_ports {
      if {$port_class eq $class} {
        incr ports
        if {[dict exists $leaf_wrong $key]} {
          incr wrong
          incr wrong_pins [dict get $leaf_wrong $key]
        }
      }
    }
    set pins [expr {[dict exists $leaf_pins $class] ? [dict get $leaf_pins $class] : 0}]
    set place "their die edge, tile column or [dict get $target(leaf_layers) $class]"
    if {$class eq "inner" && $target(leaf_inner_plan) eq "channel"} {
      append place " and off M7 $::env(CHANNEL_PIN_OFFSET) um from their tile in its channel"
    }
    verdict [expr {$ports > 0 && $wrong == 0}] pins/leaf/$class "$wrong of $ports leaf ports ($wrong_pins of $pins pins) off $place"
  }
  if {$target(leaf_inner_plan) eq "channel"} {
    puts "  Not met: the inner leaf ports' pins lie in their channels, not on the die edge (listed as pending)"
  }
}

# Routing layers of the flow, the pins and the supply
if {"layers" in $groups} {
  puts "Checking the layers"
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  verdict [expr {$::env(MIN_ROUTING_LAYER) eq $target(lowest_signal_layer) && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    layers/signal "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (target $target(lowest_signal_layer) to $top_layer)"

  set high 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  verdict [expr {$high == 0}] layers/pins "$high signal pins above $top_layer"

  # Only supply nets on the power layers, and both rails on each
  set power_shapes {}
  set signal_shapes 0
  foreach net [[block] getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia] || $layer eq "NULL" || [$layer getName] ni $target(power_layers)} {
          continue
        }
        if {$supply} {
          dict incr power_shapes "[$layer getName] [$net getSigType]"
        } else {
          incr signal_shapes
        }
      }
    }
  }
  set rails 0
  foreach layer $target(power_layers) {
    foreach type {POWER GROUND} {
      if {[dict exists $power_shapes "$layer $type"]} {
        incr rails
      }
    }
  }
  set counts {}
  dict for {key count} $power_shapes {
    lappend counts "$count on $key"
  }
  verdict [expr {$signal_shapes == 0 && $rails == 2 * [llength $target(power_layers)]}] layers/power \
    "[join $target(power_layers) { and }] carry [join $counts {, }] and $signal_shapes special wires of other nets"
}

# The scan flops, clock gates and tile scan pins that a scan net feeds, through buffers and inverters
proc chain_next {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "ran_tile" && [string match "$::env(SCAN_IN_PORT)\\\[*" [[$iterm getMTerm] getName]]} {
        lappend found [list tile $iterm]
        continue
      }
      if {[[$iterm getMTerm] getName] eq $::env(SCAN_INPUT_PIN) && [string match $::env(SCAN_FLOP_PATTERN) [$master getName]]} {
        lappend found [list flop $inst]
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set inputs 0
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { incr inputs }
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
        lappend waiting $output
      }
    }
  }
  return $found
}

# Scan chains from each scan input to its scan output
if {"scan" in $groups} {
  puts "Checking the scan chains"
  set scan_flops {}
  set plain 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match $::env(SCAN_FLOP_PATTERN) [$master getName]]} {
      dict set scan_flops [$inst getName] ""
    } elseif {[$master isSequential] && ![string match $target(clock_gate_pattern) [$master getName]]} {
      incr plain
    }
  }
  verdict [expr {$plain == 0 && [dict size $scan_flops] > 0}] scan/flops \
    "[dict size $scan_flops] scan flops, $plain other sequential cells"

  set lengths {}
  for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set port [[block] findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      verdict 0 "scan/chain$chain" "no scan input"
      continue
    }
    set net [$port getNet]
    set length 0
    set passed {}
    set clocks {}
    set ended ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        set ended [expr {[llength $next] ? "a fork to [llength $next] scan inputs" : "an open"}]
        append ended " after $length hub flops and [llength $passed] tiles"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set ended [$object getName]
        break
      }

      # Through a tile, from its scan input to the scan output of the same chain
      if {$kind eq "tile"} {
        set tile [$object getInst]
        regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> tile_chain
        if {"[$tile getName]:$tile_chain" in $passed} {
          set ended "[$tile getName], passed twice"
          break
        }
        lappend passed "[$tile getName]:$tile_chain"
        dict set clocks [clock_root [$tile findITerm $target(tile_clock_pin)]] 1
        set net [[$tile findITerm "$::env(SCAN_OUT_PORT)\[$tile_chain\]"] getNet]
        if {$net eq "NULL"} {
          set ended "an unconnected scan output of [$tile getName]"
          break
        }
        continue
      }

      set name [$object getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne ""} {
        set ended "$name, visited twice"
        break
      }
      dict set scan_flops $name $chain
      dict set clocks [clock_root [$object findITerm $::env(SCAN_CLOCK_PIN)]] 1
      incr length
      set net [[$object findITerm $::env(SCAN_OUTPUT_PIN)] getNet]
      if {$net eq "NULL"} {
        set ended "an unconnected output of $name"
        break
      }
    }

    # Tile chains pass every tile in order on their own chain and hold no hub flop
    set expected {}
    if {$chain in $target(tile_chains)} {
      foreach number $target(tile_order) {
        lappend expected "u_tile$number:$chain"
      }
    }
    set through [expr {[llength $passed] ? "through [join $passed { }]" : "through no tile"}]
    verdict [expr {$ended eq "$::env(SCAN_OUT_PORT)\[$chain\]" && $passed eq $expected &&
        ($chain ni $target(tile_chains) || $length == 0) && ($chain in $target(tile_chains) || $length > 0)}] \
      "scan/chain$chain" "$length hub flops, $through, ends at $ended"
    set domain [chain_domain $chain]
    verdict [expr {[dict keys $clocks] eq [list $domain]}] "scan/chain$chain/domain" \
      "clocked from [expr {[dict size $clocks] ? [join [dict keys $clocks] {, }] : {nothing}}] (target $domain)"
    if {$chain in $target(balanced_chains)} {
      lappend lengths $length
    }
  }

  set missed 0
  dict for {name chain} $scan_flops {
    if {$chain eq ""} {
      incr missed
    }
  }
  verdict [expr {$missed == 0}] scan/coverage "$missed of [dict size $scan_flops] scan flops on no chain"
  if {[llength $lengths] != [llength $target(balanced_chains)]} {
    verdict 0 scan/balance "[llength $lengths] of chains $target(balanced_chains) traced"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= $target(balance_flops)}] scan/balance \
      "chains [join $target(balanced_chains) {, }] hold [join $lengths {, }] flops, $spread apart (at most $target(balance_flops))"
  }
}

if {[llength $skipped]} {
  puts "Not checked on this database: [join $skipped {, }]"
}
if {$failures} {
  puts "FLOORPLAN FAIL: $failures failures"
  exit 1
}
puts "FLOORPLAN PASS"
