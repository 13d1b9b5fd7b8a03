# Utilization of the core

source [file join [file dirname [info script]] measure.tcl]
read_measured
lassign $::env(UTILIZATION_WINDOW) low high

# Sum cell, tap and macro area inside the core
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set number [dict create cells 0 taps 0 macros 0]
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set kind taps
  } else {
    set kind cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    dict set area $kind [expr {[dict get $area $kind] + [microns $width] * [microns $height]}]
  }
  dict incr number $kind
}
foreach kind {cells taps macros} {
  puts [format "%-6s %6d placed, %10.1f um2, %5.2f%% of the core" $kind [dict get $number $kind] \
    [dict get $area $kind] [expr {100 * [dict get $area $kind] / $core_area}]]
}

# Judge cells and taps over the core that the macros leave free
set free [expr {$core_area - [dict get $area macros]}]
puts [format "core %.1f um2, %.1f um2 free of macros" $core_area $free]
verdict [expr {$unplaced == 0}] utilization/placed "$unplaced cells not placed"
if {$free > 0} {
  set utilization [expr {([dict get $area cells] + [dict get $area taps]) / $free}]
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization/core \
    [format "%.2f%% of the free core by cells and taps (%g%% to %g%%)" [expr {100 * $utilization}] \
      [expr {100 * $low}] [expr {100 * $high}]]
} else {
  verdict 0 utilization/core "no free core area"
}
finish UTILIZATION
