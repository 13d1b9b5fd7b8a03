# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
load_stage

proc center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm $::env(SCAN_OUTPUT_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove cells that drove a scan output before it was stitched and now drive nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "Removing [$driver getName], which drove only a scan output"
    odb::dbInst_destroy $driver
    set net [lindex $inputs 0]
    if {$net eq ""} {
      return
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
}

# Port buffers of the scan outputs are of the kind that buffers the inputs
set port_buffer ""
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [set buffer [input_buffer [$bterm getName]]] ne ""} {
    set port_buffer [$buffer getMaster]
    break
  }
}
if {$port_buffer eq ""} {
  error "no input port has a port buffer to copy for the scan outputs"
}
foreach mterm [$port_buffer getMTerms] {
  switch [$mterm getIoType] {
    INPUT { set buffer_input [$mterm getName] }
    OUTPUT { set buffer_output [$mterm getName] }
  }
}

# Scan flops by clock domain
set domains {}
foreach inst [[block] getInsts] {
  if {![string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm $::env(SCAN_CLOCK_PIN)]]
  dict lappend domains $root $inst
}

# Position of a point along the chains' U
# The U leaves the port side on one half of the flops' box, runs to the far side and comes back on the other
# half, so that the first and last chains start and end near their ports. A branch is placed on the U by its
# centroid: by the mean of its flops' positions, a branch with flops on both halves fell near the U's far end.
proc tour_position {x y} {
  global tour
  set along [expr {[dict get $tour along] eq "x" ? $x : $y}]
  set across [expr {[dict get $tour along] eq "x" ? $y : $x}]
  set distance [expr {abs($along - [dict get $tour port])}]
  if {$across >= [dict get $tour middle]} {
    return $distance
  }
  return [expr {2 * [dict get $tour length] - $distance}]
}

# Chains of each domain, one clock-gate branch at a time
# A hop between flops on different clock-gate branches sees their skew after the tree, which cost about 3,200
# hold buffers per tile and 6,800 at the top with chains in placement bands (runs top-05 and top-06). The
# branches are ordered along a U from the ports and back, their flops along the same U, and the sequence is cut
# into equal chains, so that a hop crosses branches only at a branch's end or a chain's start.
foreach domain $::env(SCAN_DOMAINS) {
  lassign [split $domain :] clock first count
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # Lay the U out from the side of the flops' box nearest to the chains' ports
  set x_values {}
  set y_values {}
  foreach flop $flops {
    lappend x_values [center $flop x]
    lappend y_values [center $flop y]
  }
  set x_values [lsort -integer $x_values]
  set y_values [lsort -integer $y_values]
  set west [lindex $x_values 0]
  set east [lindex $x_values end]
  set south [lindex $y_values 0]
  set north [lindex $y_values end]
  set port_box [[[block] findBTerm "$::env(SCAN_IN_PORT)\[$first\]"] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set gaps [dict create west [expr {abs($port_x - $west)}] east [expr {abs($port_x - $east)}] \
    south [expr {abs($port_y - $south)}] north [expr {abs($port_y - $north)}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$side in {west east}} {
    set tour [dict create along x across y port [set $side] length [expr {$east - $west}] middle [expr {($south + $north) / 2}]]
  } else {
    set tour [dict create along y across x port [set $side] length [expr {$north - $south}] middle [expr {($west + $east) / 2}]]
  }

  # Group the flops by the net on their clock pin, one net per clock-gate branch
  set branches {}
  foreach flop $flops {
    dict lappend branches [[[$flop findITerm $::env(SCAN_CLOCK_PIN)] getNet] getName] $flop
  }
  set keyed {}
  dict for {branch members} $branches {
    set x_sum 0.0
    set y_sum 0.0
    foreach member $members {
      set x_sum [expr {$x_sum + [center $member x]}]
      set y_sum [expr {$y_sum + [center $member y]}]
    }
    set size [llength $members]
    lappend keyed [list [tour_position [expr {$x_sum / $size}] [expr {$y_sum / $size}]] $members]
  }

  # Visit the branches along the U, and the flops of each from the nearest one onwards
  # Sorted along the U alone, a branch's flops zig-zagged across its half of the block: the scan wires grew from
  # 7,200 to 29,500 um in the tile and from 49,500 to 66,500 um in the hub. A snake of strips over each branch gave
  # 18,500 um in the tile, this walk 16,300 um, since many branches spread along the whole block.
  set sequence {}
  set here [list $port_x $port_y]
  foreach branch [lsort -real -index 0 $keyed] {
    set left {}
    foreach member [lindex $branch 1] {
      lappend left [list [center $member x] [center $member y] $member]
    }
    while {[llength $left]} {
      lassign $here x y
      set best 0
      set best_distance inf
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $left $best]
      lappend sequence [lindex $member 2]
      set here [lrange $member 0 1]
      set left [lreplace $left $best $best]
    }
  }
  puts "Domain $clock: [llength $sequence] flops on [dict size $branches] clock-gate branches, U from the $side side"

  # Cut the sequence into equal chains
  set total [llength $sequence]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set order [lrange $sequence [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set crossings 0
    for {set hop 1} {$hop < [llength $order]} {incr hop} {
      set pin $::env(SCAN_CLOCK_PIN)
      if {[[[lindex $order $hop] findITerm $pin] getNet] ne [[[lindex $order [expr {$hop - 1}]] findITerm $pin] getNet]} {
        incr crossings
      }
    }

    # Drive the chain from a port buffer of its own
    set in_port [[block] findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set buffer [odb::dbInst_create [block] $port_buffer "scan_in_buffer$chain"]
    [$buffer findITerm $buffer_input] connect [port_net [$in_port getName]]
    set previous [odb::dbNet_create [block] "scan_input$chain"]
    [$buffer findITerm $buffer_output] connect $previous
    $buffer setLocation [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    foreach flop $order {
      [$flop findITerm $::env(SCAN_INPUT_PIN)] connect $previous
      set previous [output_net $flop]
    }

    # Drive the scan output through a port buffer of its own
    set out_port [[block] findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    set buffer [odb::dbInst_create [block] $port_buffer "scan_out_buffer$chain"]
    [$buffer findITerm $buffer_input] connect $previous
    set port_net [odb::dbNet_create [block] "scan_output$chain"]
    [$buffer findITerm $buffer_output] connect $port_net
    $out_port connect $port_net
    $buffer setLocation [[$out_port getBBox] xMin] [[$out_port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "Chain $chain: $clock, [llength $order] flops, $crossings hops between clock-gate branches"
  }
}
if {[dict size $domains]} {
  error "scan flops in domains without chains: [dict keys $domains]"
}

# Move the scan port buffers from their pins into the core for legalization
# Only these are buffered here. buffer_ports would also buffer the top's leaf inputs, which the pin plan leaves
# unbuffered on their M7 tracks.
global_connect
set core [[block] getCoreArea]
foreach inst [[block] getInsts] {
  if {![string match scan_*_buffer* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
  }
}

save_stage
