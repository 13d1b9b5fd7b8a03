# Stage setup

# Platform
source $::env(PLATFORM_VARS)
source $platform(PLATFORM_TCL)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  global platform
  foreach lib $platform(WC_NLDM_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  global platform
  read_lef $platform(TECH_LEF)
  foreach lef [concat $platform(SC_LEF) $platform(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# Read the previous stage's database with the slow corner and the functional constraints
proc load_stage {} {
  global platform
  read_libraries
  read_db $::env(STAGE_INPUT)
  read_constraints
}

proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform(SET_RC_TCL)
  set_dont_use $platform(DONT_USE_CELLS)
  if {[info exists ::env(MAX_FANOUT)]} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
  }
}

proc save_stage {} {
  puts "Writing $::env(STAGE_OUTPUT)"
  write_db $::env(STAGE_OUTPUT)
}

# The scan twin of a plain flop master, or an empty string
proc scan_master {master_name} {
  lassign $::env(SCAN_FLOP_MAP) plain scan
  if {![regsub "^$plain" $master_name $scan scan_name]} {
    return ""
  }
  return [[ord::get_db] findMaster $scan_name]
}

# The port at the root of a clock pin's net, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set found [$driver findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The port buffer of an input port, or an empty string
proc input_buffer {port} {
  set net [[[block] findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$cell eq "" || ![$cell is_buffer]} {
    return ""
  }
  return $inst
}

# The net that carries an input port's signal to its loads, behind its port buffer
proc input_net {port} {
  set buffer [input_buffer $port]
  if {$buffer eq ""} {
    return [[[block] findBTerm $port] getNet]
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Standard cell and tap area, and the share of SLVT cells
proc cell_figures {} {
  set area 0.0
  set taps 0.0
  set logic 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      set taps [expr {$taps + $size}]
      continue
    }
    set area [expr {$area + $size}]
    incr logic
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $logic cell_area $area tap_area $taps core_area $core_area \
    utilization [expr {$core_area > 0 ? ($area + $taps) / $core_area : 0}] \
    slvt_share [expr {$logic > 0 ? double($slvt) / $logic : 0}]]
}

proc report_cell_figures {stage} {
  set figures [cell_figures]
  puts [format "%s: %d cells, %.1f um2 of cells, %.1f um2 of taps, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $stage [dict get $figures cells] [dict get $figures cell_area] [dict get $figures tap_area] \
    [dict get $figures core_area] [expr {100 * [dict get $figures utilization]}] \
    [expr {100 * [dict get $figures slvt_share]}]]
  return $figures
}

# Give the blocks that global routing takes as cells (ROUTE_CELL_MASTERS) a master type
proc set_master_type {type} {
  foreach name $::env(ROUTE_CELL_MASTERS) {
    [[ord::get_db] findMaster $name] setType $type
  }
}
