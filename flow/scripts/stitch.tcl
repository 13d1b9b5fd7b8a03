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

# Chains of each domain in bands from south to north
# Each chain runs east along the upper half of its band and back west along the lower half,
# so that it starts and ends at the hub edge where its ports are.
foreach domain $::env(SCAN_DOMAINS) {
  lassign [split $domain :] clock first count
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [lsort -command {apply {{a b} {expr {[center $a y] - [center $b y]}}}} [dict get $domains $clock]]
  dict unset domains $clock
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set chain [expr {$first + $band}]
    set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -command {apply {{a b} {expr {[center $b x] - [center $a x]}}}} [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -command {apply {{a b} {expr {[center $a x] - [center $b x]}}}} [lrange $members $half end]]
    set order [concat $upper $lower]

    set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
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
    puts "Chain $chain: $clock, [llength $order] flops"
  }
}
if {[dict size $domains]} {
  error "scan flops in domains without chains: [dict keys $domains]"
}

# Buffer the scan inputs, which had no load before
# The new port buffers stand at their pins, so move them into the core for legalization.
buffer_ports -inputs
global_connect
set core [[block] getCoreArea]
foreach inst [[block] getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
  }
}

save_stage
