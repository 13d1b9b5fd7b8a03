# Static IR drop per tile instance

source [file join [file dirname [info script]] load.tcl]

proc fail {message} {
  puts "IR MAP FAIL: $message"
  exit 1
}

proc require_file {path what} {
  if {![file readable $path]} {
    fail "cannot read the $what $path"
  }
}

# Annotate the activity of one scope of the virus run and check that it covers the cells
# Pins of cells without Liberty (none in a finished level) and supply pins are not counted.
proc read_activity {scope skip_masters} {
  puts "Reading the activity of $scope from $::env(IR_ACTIVITY)"
  if {[catch {read_vcd -scope $scope $::env(IR_ACTIVITY)} message]} {
    fail "read_vcd of $scope: $message"
  }
  set pins 0
  set annotated 0
  set clocked 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" || [lsearch -exact $skip_masters [get_property $inst ref_name]] >= 0} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      switch [lindex [get_property $pin activity] 2] {
        vcd {incr annotated}
        clock {incr clocked}
      }
    }
  }

  # Count the pins of the ungated clock tree too, which STA gives the clock's own activity
  set share [expr {$pins ? 100.0 * ($annotated + $clocked) / $pins : 0}]
  puts [format "Activity: %d of %d pins from the file and %d on the ungated clock tree (%.1f%%) in %s" \
    $annotated $pins $clocked $share $scope]
  if {$share < $::env(IR_MIN_COVERED_PCT)} {
    fail [format "the activity file covers %.1f%% of the pins in %s, less than %s%%" $share $scope \
      $::env(IR_MIN_COVERED_PCT)]
  }
}

# Write a copy of a macro's Liberty without its timing groups
# STA propagates activities from the roots of its timing graph only. A macro output with a clock arc is no root,
# so the logic that it drives would keep no activity at all, whatever the activity file holds.
proc power_view {library} {
  set folder [file join $::env(IR_FOLDER) power_views]
  file mkdir $folder
  set view [file join $folder [regsub {\.gz$} [file tail $library] ""]]
  set input [open "|zcat -f $library"]
  set output [open $view w]
  set depth 0
  while {[gets $input line] >= 0} {
    if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      puts $output $line
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  close $input
  close $output
  return $view
}

# Total power of the loaded design in watts
proc total_power {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

# Supply voltage of the slow corner
proc supply_voltage {} {
  global platform
  set library [lindex $platform(WC_NLDM_LIB_FILES) 0]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [exec sh -c "zcat -f $library | grep -m1 nom_voltage"] -> supply]} {
    fail "no nominal voltage in $library"
  }
  return $supply
}

# Solve one rail and return the worst drop per group of instances
# groups maps an instance name to its group; every other instance falls in the group named by others.
proc solve_rail {net supply vsrc groups others stem} {
  set voltages [file join $::env(IR_FOLDER) $stem.voltage.csv]
  file delete $voltages
  if {$vsrc eq ""} {
    analyze_power_grid -net $net -voltage_file $voltages
  } else {
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
  }
  require_file $voltages "voltages of $net"
  set stream [open $voltages]
  gets $stream
  set worst [dict create]
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set group [expr {[dict exists $groups $inst] ? [dict get $groups $inst] : $others}]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop "$inst at $x $y"]
    }
    incr rows
  }
  close $stream
  if {!$rows} {
    fail "PSM wrote no voltages for $net"
  }
  return $worst
}

set supply [supply_voltage]
set scale $::env(IR_SCALE)
if {!([string is double -strict $scale] && $scale > 0)} {
  fail "the power scale $scale is not a positive number"
}
file mkdir $::env(IR_FOLDER)
require_file $::env(IR_ACTIVITY) "activity file"

# Tile's own drop for each instance, from its supply pins to its cells
if {$::env(IR_STEP) eq "tile"} {
  require_file $::env(IR_TILE_INPUT) "tile database"
  require_file $::env(IR_TILE_SPEF) "tile parasitics"
  read_libraries
  read_db $::env(IR_TILE_INPUT)
  read_constraints
  read_spef $::env(IR_TILE_SPEF)
  puts "Supply: $supply V"
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  foreach instance $::env(IR_INSTANCES) {
    read_activity $::env(IR_SCOPE)/$instance {}
    set power [total_power]
    if {!($power > 0)} {
      fail "$instance has no power"
    }
    puts [format "%s: %.2f mW at the virus activity" $instance [expr {$power * 1e3}]]

    # Feed each rail over the tile's own pins
    set result [open [file join $::env(IR_FOLDER) tile_$instance.txt] w]
    puts $result "power $power"
    foreach net {VDD VSS} {
      set worst [dict get [solve_rail $net $supply "" {} cells tile_${instance}_$net] cells]
      puts $result "$net [lindex $worst 0] [lindex $worst 1]"
      puts [format "%s: worst %s drop inside the tile %.2f mV at %s" $instance $net [expr {[lindex $worst 0] * 1e3}] \
        [lindex $worst 1]]
    }
    close $result
  }
  exit 0
}

# Top database with the hub at the virus activity
require_file $::env(STAGE_INPUT) "top database"
require_file $::env(IR_TOP_SPEF) "top parasitics"
require_file $::env(IR_BUMPS) "bump table"
foreach path $::env(IR_LIMITS) {
  require_file $path "limits"
}

# Read the standard cells and the macros' power views
# The tile's view is the routed tile's, as sign-off reads it. The top's platform lists the view written at the
# tile's detailed placement, before its clock tree, whose clock pin carries every register's clock pin as its
# load (547 fF against 2.4 fF): with it, the top's last clock buffer before each tile switched the tile's whole
# register clock load and made the hub's worst drop (run top-14).
require_file $::env(IR_TILE_VIEW) "routed tile's slow view"
foreach library $platform(WC_NLDM_LIB_FILES) {
  if {[string match "asap7sc7p5t_*" [file tail $library]]} {
    read_liberty $library
  } elseif {[string match "*ran_tile*" [file tail $library]]} {
    read_liberty [power_view $::env(IR_TILE_VIEW)]
  } else {
    read_liberty [power_view $library]
  }
}
read_db $::env(STAGE_INPUT)
read_constraints
read_spef $::env(IR_TOP_SPEF)
puts "Supply: $supply V"
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
read_activity $::env(IR_SCOPE) {ran_tile}

# Give the mesh layers a resistance
# The platform has none for M8 and M9, so they get the values that the grid stage gives them. PSM reads them
# per micron in the Liberty's kilohm at the LEF's 0.04 um width, which is 0.336 and 0.356 ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set macro powers
# PSM adds a user power to the power that STA finds for the same instance, so each macro gets the difference.
set sram_power [expr {$::env(IR_SRAM_MW) * 1e-3}]
set scene [sta::cmd_scene]
set tiles {}
set srams 0
set macros_found 0.0
set groups [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "ran_tile"} {
    set path [file join $::env(IR_FOLDER) tile_$name.txt]
    require_file $path "result of the tile step for $name"
    set stream [open $path]
    while {[gets $stream line] >= 0} {
      set tile($name,[lindex $line 0]) [lrange $line 1 end]
    }
    close $stream
    foreach key {power VDD VSS} {
      if {![info exists tile($name,$key)] || ![string is double -strict [lindex $tile($name,$key) 0]]} {
        fail "no $key in $path"
      }
    }
    set power [lindex $tile($name,power) 0]
    lappend tiles $name
    dict set groups $name $name
  } elseif {[string match "fakeram*" $master]} {
    set power $sram_power
    incr srams
  } else {
    continue
  }
  set found [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  set macros_found [expr {$macros_found + $found}]
  set_pdnsim_inst_power -inst $name -power [expr {$power - $found}]
}
set tiles [lsort $tiles]
if {![llength $tiles]} {
  fail "the top holds no tile"
}
report_power
set tiles_power 0.0
foreach name $tiles {
  set tiles_power [expr {$tiles_power + [lindex $tile($name,power) 0]}]
}
set hub_power [expr {[total_power] - $macros_found}]
set design_power [expr {$hub_power + $srams * $sram_power + $tiles_power}]
puts [format "Virus power: %.1f mW, hub cells %.1f mW, %d SRAMs at %.1f mW, %d tiles %.1f mW" \
  [expr {$design_power * 1e3}] [expr {$hub_power * 1e3}] $srams $::env(IR_SRAM_MW) [llength $tiles] \
  [expr {$tiles_power * 1e3}]]

# Read the bump feed points
set stream [open $::env(IR_BUMPS)]
set net ""
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    continue
  }
  if {[string trim $line] eq "\]"} {
    set net ""
  }
  if {$net ne ""} {
    lappend points($net) {*}[regexp -all -inline {\["M9", *([0-9.]+), *([0-9.]+)\]} $line]
  }
}
close $stream

# Write one source file for each rail
foreach net {VDD VSS} voltage [list $supply 0] {
  set count [expr {[llength $points($net)] / 3}]
  if {!$count} {
    fail "the bump table has no sources for $net"
  }
  set sources($net) [file join $::env(IR_FOLDER) $net.vsrc]
  set stream [open $sources($net) w]
  foreach {-> x y} $points($net) {
    puts $stream "$x, $y, $::env(IR_SOURCE_SIZE), $voltage"
  }
  close $stream
  puts "$net: $count feed points on M9"
}

# Solve each rail from the bumps
# PSM joins the supply pin shapes of a macro in one node, so a tile's pins are taken at that node's voltage.
foreach net {VDD VSS} {
  set top($net) [solve_rail $net $supply $sources($net) $groups hub top_$net]
}

# Limit from the specification
# The limits give each level's share at the virus power, so the bar at the scaled power is their sum times the scale.
set limit 0.0
foreach path $::env(IR_LIMITS) {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    fail "no ir_drop_pct in $path"
  }
  lappend shares $share
  set limit [expr {$limit + $share}]
}
set limit [expr {$limit * $scale}]

# Add the levels per instance and scale
# A static grid is linear, so every drop at the scaled power is the solved drop times the scale.
set report [open $::env(IR_REPORT) w]
puts $report [format "Static IR drop per instance at %s times the virus power, tile and top added" $scale]
puts $report "Top database: $::env(STAGE_INPUT)"
puts $report "Tile database: $::env(IR_TILE_INPUT)"
puts $report "Activity: $::env(IR_ACTIVITY) (scope $::env(IR_SCOPE))"
puts $report "Bumps: $::env(IR_BUMPS)"
puts $report [format "Supply: %.3f V. Limit: %.2f%% on each rail, the levels' %s%% at the virus power times %s" \
  $supply $limit [join $shares "% + "] $scale]
puts $report [format "Virus power: %.1f mW (hub cells %.1f mW, %d SRAMs at %.1f mW, %d tiles %.1f mW), %.1f mW scaled" \
  [expr {$design_power * 1e3}] [expr {$hub_power * 1e3}] $srams $::env(IR_SRAM_MW) [llength $tiles] \
  [expr {$tiles_power * 1e3}] [expr {$design_power * $scale * 1e3}]]
puts $report ""
set header [format "%-9s %10s   %-25s   %-25s" "" "" "VDD drop, % of supply" "VSS bounce, % of supply"]
puts $report $header
set header [format "%-9s %10s   %7s %7s %9s   %7s %7s %9s" instance "power mW" top tile sum top tile sum]
puts $report $header
puts $report [string repeat - [string length $header]]
set worst_pct 0
set worst_text ""
foreach group [concat $tiles hub] {
  if {$group eq "hub"} {
    set power [expr {$hub_power + $srams * $sram_power}]
  } else {
    set power [lindex $tile($group,power) 0]
  }
  set line [format "%-9s %10.2f" $group [expr {$power * $scale * 1e3}]]
  foreach net {VDD VSS} {
    if {![dict exists $top($net) $group]} {
      fail "no $net voltage at $group"
    }
    lassign [dict get $top($net) $group] top_drop top_where
    set top_pct [expr {100.0 * $top_drop * $scale / $supply}]
    if {$group eq "hub"} {
      set tile_pct 0.0
      set tile_text "-"
      set where "$top_where"
    } else {
      lassign $tile($group,$net) tile_drop
      set tile_pct [expr {100.0 * $tile_drop * $scale / $supply}]
      set tile_text [format "%.3f" $tile_pct]
      set where "pins at [lrange $top_where 2 end], inside at [lrange $tile($group,$net) 1 end] in the tile"
    }
    set sum_pct [expr {$top_pct + $tile_pct}]
    set result($group,$net) [list $sum_pct [lindex $top_where 0] [lindex $top_where 2] [lindex $top_where 3]]
    append line [format "   %7.3f %7s %8.3f%s" $top_pct $tile_text $sum_pct [expr {$sum_pct > $limit ? "!" : " "}]]
    if {$sum_pct > $worst_pct} {
      set worst_pct $sum_pct
      set worst_text [format "%s %s, %.2f mV (%s)" $group $net [expr {$sum_pct * $supply * 10}] $where]
    }
  }
  puts $report $line
}
puts $report ""
puts $report [format "Worst: %.3f%%, %s" $worst_pct $worst_text]
close $report
puts [exec cat $::env(IR_REPORT)]

# Draw the map of both rails
# Each rail gets a panel: the drop of the top's cells in 2 um squares, each tile filled with its own drop added,
# the rail's bump feed points and its worst point ringed. The colors run from 0 to the limit in every map, so that
# the maps of two grids compare directly; a drop over the limit is magenta.
proc drop_color {pct limit} {
  if {$pct > $limit} {
    return "#e000e0"
  }
  set stops {{0 48 18 59} {0.25 70 134 251} {0.5 26 228 182} {0.75 250 186 57} {1 210 49 5}}
  set level [expr {min(round($pct / $limit * 30), 30) / 30.0}]
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    if {$level <= [lindex $high 0]} {
      set share [expr {($level - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
      set color "#"
      foreach channel {1 2 3} {
        set from [lindex $low $channel]
        append color [format %02x [expr {round($from + $share * ([lindex $high $channel] - $from))}]]
      }
      return $color
    }
  }
}
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set panel_height [expr {$die_height + 16}]
set bar_x [expr {$die_width + 10}]
set picture_width [expr {$die_width + 60}]
set picture_height [expr {2 * $panel_height + 18}]
set svg [open $::env(IR_IMAGE) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="0 0 %.1f %.1f" font-family="sans-serif">} \
  [expr {round($picture_width * 2.5)}] [expr {round($picture_height * 2.5)}] $picture_width $picture_height]
puts $svg "<!-- Written by flow/scripts/ir_map.tcl from $::env(STAGE_INPUT), $::env(IR_TILE_INPUT) and $::env(IR_BUMPS) -->"
puts $svg [format {<rect width="%.1f" height="%.1f" fill="white"/>} $picture_width $picture_height]
set square 2.0
foreach net {VDD VSS} panel {0 1} {
  set top_y [expr {$panel * $panel_height + 12}]

  # Bin the other instances' drops
  set bins [dict create]
  set stream [open [file join $::env(IR_FOLDER) top_$net.voltage.csv]]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    if {[dict exists $groups $inst]} {
      continue
    }
    set pct [expr {100.0 * ($net eq "VDD" ? $supply - $voltage : $voltage) * $scale / $supply}]
    set key [expr {int($x / $square)}],[expr {int($y / $square)}]
    if {![dict exists $bins $key] || [dict get $bins $key] < $pct} {
      dict set bins $key $pct
    }
  }
  close $stream

  # Draw the squares, each run of one color along a row as one rectangle
  set rows [dict create]
  dict for {key pct} $bins {
    lassign [split $key ,] column row
    dict lappend rows $row [list $column [drop_color $pct $limit]]
  }
  puts $svg [format {<rect x="0" y="%.1f" width="%.1f" height="%.1f" fill="#d8d8d8"/>} $top_y $die_width $die_height]
  dict for {row squares} $rows {
    set squares [lsort -integer -index 0 $squares]
    set start ""
    foreach item [concat $squares {{-1 none}}] {
      lassign $item column color
      if {$start ne "" && ($column != $last + 1 || $color ne $run_color)} {
        puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} [expr {$start * $square}] \
          [expr {$top_y + $die_height - ($row + 1) * $square}] [expr {($last - $start + 1) * $square}] $square $run_color]
        set start ""
      }
      if {$start eq ""} {
        set start $column
        set run_color $color
      }
      set last $column
    }
  }

  # Draw the tiles and SRAMs
  set labels {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "ran_tile" && ![string match "fakeram*" $master]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [expr {$top_y + $die_height - [microns [$box yMax]]}]
    set width [microns [$box getDX]]
    set height [microns [$box getDY]]
    if {$master eq "ran_tile"} {
      set pct [lindex $result([$inst getName],$net) 0]
      puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="black" stroke-width="0.4"/>} \
        $x $y $width $height [drop_color $pct $limit]]
      set label [format "%s %.2f%%" [$inst getName] $pct]
      set label_width [expr {[string length $label] * 3.4 + 3}]
      lappend labels [format {<rect x="%.1f" y="%.1f" width="%.1f" height="9" fill="white" fill-opacity="0.85"/>} \
        [expr {$x + ($width - $label_width) / 2}] [expr {$y + $height / 2 - 4.5}] $label_width]
      lappend labels [format {<text x="%.1f" y="%.1f" font-size="6" text-anchor="middle">%s</text>} \
        [expr {$x + $width / 2}] [expr {$y + $height / 2 + 2}] $label]
    } else {
      puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="none" stroke="black" stroke-width="0.3"/>} \
        $x $y $width $height]
    }
  }

  # Mark the bump feed points
  foreach {-> x y} $points($net) {
    puts $svg [format {<circle cx="%s" cy="%.2f" r="0.7" fill="black"/>} $x [expr {$top_y + $die_height - $y}]]
  }

  # Label the tiles over the bumps
  puts $svg [join $labels "\n"]

  # Ring the worst point of the rail
  set worst_group ""
  foreach group [concat $tiles hub] {
    if {$worst_group eq "" || [lindex $result($group,$net) 0] > [lindex $result($worst_group,$net) 0]} {
      set worst_group $group
    }
  }
  lassign $result($worst_group,$net) pct inst x y
  foreach radius {5 6} color {white black} {
    puts $svg [format {<circle cx="%.1f" cy="%.1f" r="%d" fill="none" stroke="%s" stroke-width="1"/>} $x \
      [expr {$top_y + $die_height - $y}] $radius $color]
  }
  set title [format "%s at %s times the virus power, tile and top added: worst %.2f%% (%s, %s), limit %.2f%%" $net \
    $scale $pct $worst_group $inst $limit]
  puts $svg [format {<text x="0" y="%.1f" font-size="6">%s</text>} [expr {$top_y - 3}] $title]
}

# Draw the color scale
set bar_height [expr {2 * $panel_height - 30}]
for {set step 0} {$step <= 30} {incr step} {
  set pct [expr {$limit * $step / 30.0}]
  puts $svg [format {<rect x="%.1f" y="%.2f" width="8" height="%.2f" fill="%s"/>} $bar_x \
    [expr {12 + $bar_height * (1 - ($step + 1) / 32.0)}] [expr {$bar_height / 32.0 + 0.05}] [drop_color $pct $limit]]
}
puts $svg [format {<rect x="%.1f" y="12" width="8" height="%.2f" fill="%s"/>} $bar_x [expr {$bar_height / 32.0}] \
  [drop_color [expr {$limit * 2}] $limit]]
foreach pct [list 0 [expr {$limit / 3}] [expr {$limit * 2 / 3}] $limit] {
  puts $svg [format {<text x="%.1f" y="%.2f" font-size="5">%.1f%%</text>} [expr {$bar_x + 10}] \
    [expr {12 + $bar_height * (1 - ($pct / $limit * 30 + 0.5) / 32.0) + 1.5}] $pct]
}
puts $svg [format {<text x="%.1f" y="%.2f" font-size="5">over</text>} [expr {$bar_x + 10}] [expr {12 + $bar_height / 64.0 + 1.5}]]
puts $svg [format {<text x="0" y="%.1f" font-size="5">%s</text>} [expr {$picture_height - 3}] \
  "Squares: drop of the top's cells. Tiles: drop at the tile's pins plus its own. Dots: the rail's bump feed points. Ring: worst point."]
puts $svg "</svg>"
close $svg
puts "Wrote the map picture $::env(IR_IMAGE)"

if {$worst_pct > $limit} {
  fail [format "worst static drop %.3f%% exceeds the limit of %.2f%%" $worst_pct $limit]
}
puts [format "IR MAP PASS: worst static drop %.3f%% within %.2f%% on each rail" $worst_pct $limit]
