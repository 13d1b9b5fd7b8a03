# Scan flop replacement

source [file join [file dirname [info script]] load.tcl]
load_stage

# Scan enable net, behind its port buffer
set enable [input_net $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
  error "$::env(SCAN_ENABLE) drives nothing, so the clock gates lack their test enable"
}

# Replace each plain flop by its scan twin under the same name
# The kit's scan insertion does not work on this platform, so the swap is done in the database.
# The scan flop has pins that the plain one lacks, so the instance is rebuilt and not swapped.
set replaced 0
foreach inst [[block] getInsts] {
  set scan [scan_master [[$inst getMaster] getName]]
  if {$scan eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm $::env(SCAN_ENABLE_PIN)] connect $enable
  incr replaced
}
global_connect
puts "Replaced $replaced flops by scan flops"

# No plain flop is left
set left 0
foreach inst [[block] getInsts] {
  if {[scan_master [[$inst getMaster] getName]] ne ""} {
    incr left
  }
}
if {$left} {
  error "$left plain flops are left"
}
report_cell_figures scan

save_stage
