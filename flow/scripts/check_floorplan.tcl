# Floorplan and scan targets of a placed database

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)
source $::env(TARGETS)

# Deliberately broken inputs, to see the check fail
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

source [file join [file dirname [info script]] verdict.tcl]

set tech [ord::get_db_tech]
set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target(aspect)) <= 0.02 * $target(aspect)}] outline \
  [format "die %.3f x %.3f um, aspect %.3f against %g" $die_width $die_height $aspect $target(aspect)]

# Utilization of the core by cells and taps
set figures [cell_figures]
set utilization [dict get $figures utilization]
verdict [expr {$utilization >= $target(utilization_min) && $utilization <= $target(utilization_max)}] utilization \
  [format "%.1f%% of the core (%g%% to %g%%)" [expr {100 * $utilization}] \
    [expr {100 * $target(utilization_min)}] [expr {100 * $target(utilization_max)}]]

# Keep-outs: every cell inside the core, none within a macro's halo
set outside 0
set in_halo 0
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [dbu $target(macro_halo)]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr in_halo
    }
  }
}
verdict [expr {$outside == 0}] keepout/core "$outside cells outside the core"
verdict [expr {$in_halo == 0}] keepout/halo "$in_halo cells within $target(macro_halo) um of a macro"

# Macro orientation
foreach macro $macros {
  set orient [$macro getOrient]
  verdict [expr {$orient in [macro_orientations [$macro getName]]}] "macro/[$macro getName]" "orientation $orient"
}

# Units in the order of the data flow, each near its planned place along x
set previous 0.0
foreach {unit from to} $target(unit_spans) {
  set sum 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match "$unit/*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  if {$count == 0} {
    verdict 0 "unit/$unit" "no placed cell"
    continue
  }
  set position [expr {$sum / $count / $die_width}]
  verdict [expr {$position >= $from && $position <= $to && $position >= $previous}] "unit/$unit" \
    [format "%d cells centred at %.2f of the length (%g to %g, east of the unit before)" $count $position $from $to]
  set previous $position
}

# Registers at the ports, within reach of their pins
# Each port is traced through buffers, inverters and one level of other logic to the registers
# that it feeds or that drive it.
proc port_registers {bterm} {
  set found {}
  set waiting [list [list [$bterm getNet] 0]]
  set seen {}
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net levels
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$inward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] ni [list $::env(SCAN_INPUT_PIN) $::env(SCAN_ENABLE_PIN)]} {
          lappend found $inst
        }
        continue
      }
      set inputs {}
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { lappend inputs [$other getNet] }
        if {[$other isOutputSignal]} { lappend outputs [$other getNet] }
      }
      set next [expr {[llength $inputs] == 1 ? $levels : $levels + 1}]
      if {$next <= 1} {
        foreach onward [expr {$inward ? $outputs : $inputs}] {
          lappend waiting [list $onward $next]
        }
      }
    }
  }
  return $found
}

foreach {pattern reach} $target(port_register_um) {
  set worst 0.0
  set worst_port ""
  set ports 0
  foreach bterm [[block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
      continue
    }
    incr ports
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach register [port_registers $bterm] {
      set box [$register getBBox]
      set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
      if {$distance > $worst} {
        set worst $distance
        set worst_port "[$bterm getName] to [$register getName]"
      }
    }
  }
  verdict [expr {$ports > 0 && $worst <= $reach}] "reach/$pattern" \
    [format "%d ports, farthest register %.1f um away (%s), at most %g" $ports $worst $worst_port $reach]
}

# Pin sides, spans and layers
set wrong 0
set pins 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_target $name] side layers from to
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      set along [expr {$side in {west east} ? $y : $x}]
      if {$side ni $edges || $layer ni $layers || $along < $from || $along > $to} {
        incr wrong
        if {$wrong <= 10} {
          puts [format "  %s is on %s %s at %.3f, %.3f, not on %s %s from %.3f to %.3f" \
            $name [join $edges /] $layer $x $y $side [join $layers /] $from $to]
        }
      }
    }
  }
}
verdict [expr {$pins > 0 && $wrong == 0}] pins "$wrong of $pins pins off their edge, layer or span"

# Routing layers of the flow and of the supply pins
set top [[$tech findLayer $target(top_layer)] getRoutingLevel]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $target(top_layer)}] layers/signal \
  "the flow routes up to $::env(MAX_ROUTING_LAYER) (target $target(top_layer))"
verdict [expr {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] <= $top}] layers/lowest \
  "the flow routes from $::env(MIN_ROUTING_LAYER)"
set high 0
foreach bterm [[block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $target(supply_pin_layer)} {
          incr high
          puts "  supply pin of [$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top} {
        incr high
      }
    }
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $target(supply_pin_layer)] getRoutingLevel]} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] layers/pins "$high pins or supply wires above their layer ($target(top_layer) signals, $target(supply_pin_layer) supply)"

# Scan chains from each scan input to its scan output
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
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::env(SCAN_INPUT_PIN) && [string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      # Follow buffers and inverters that the flow put into the chain
      set inputs 0
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { incr inputs }
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      if {$inputs == 1 && $output ne "" && $output ne "NULL" && ![[$inst getMaster] isSequential]} {
        lappend waiting $output
      }
    }
  }
  return $found
}

set scan_flops {}
set plain 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SCAN_FLOP_PATTERN) $master]} {
    dict set scan_flops [$inst getName] ""
  } elseif {[[$inst getMaster] isSequential] && ![string match $target(clock_gate_pattern) $master]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] scan/flops "[dict size $scan_flops] scan flops, $plain other sequential cells"

set lengths {}
set broken 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set port [[block] findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "scan/chain$chain" "no scan input"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set ended ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set ended "a fork or an open after $length flops ([llength $next] successors)"
      break
    }
    set next [lindex $next 0]
    if {[string match "*dbBTerm*" $next]} {
      set ended [$next getName]
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne ""} {
      set ended "$name, visited twice"
      break
    }
    dict set scan_flops $name $chain
    dict set clocks [clock_root [$next findITerm $::env(SCAN_CLOCK_PIN)]] 1
    incr length
    set net [[$next findITerm $::env(SCAN_OUTPUT_PIN)] getNet]
    if {$net eq "NULL"} {
      set ended "an unconnected output of $name"
      break
    }
  }
  set expected "$::env(SCAN_OUT_PORT)\[$chain\]"
  verdict [expr {$ended eq $expected}] "scan/chain$chain" "$length flops, ends at $ended"
  set domain [chain_domain $chain]
  verdict [expr {[dict keys $clocks] eq [list $domain]}] "scan/chain$chain/domain" "clocked from [dict keys $clocks] (target $domain)"
  lappend lengths $length
}
set missed 0
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    incr missed
  }
}
verdict [expr {$missed == 0}] scan/coverage "$missed scan flops on no chain"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] scan/balance "chain lengths $lengths"
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures failures"
  exit 1
}
puts "FLOORPLAN PASS"
