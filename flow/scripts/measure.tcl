# Measurement setup

source [file join [file dirname [info script]] load.tcl]

# Read the measured database, then a deliberately broken case if one is given
proc read_measured {} {
  puts "Reading $::env(STAGE_INPUT)"
  read_db $::env(STAGE_INPUT)
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "Applying $::env(CASE)"
    uplevel #0 [list source $::env(CASE)]
  }
}

set judged 0
set failures 0
proc verdict {passed item words} {
  global judged failures
  incr judged
  if {$passed} {
    puts "PASS $item: $words"
  } else {
    puts "FAIL $item: $words"
    incr failures
  }
}

# A measurement that judged nothing fails too
proc finish {name} {
  global judged failures
  if {$judged == 0} {
    puts "$name FAIL: nothing was measured"
    exit 1
  }
  if {$failures > 0} {
    puts "$name FAIL: $failures of $judged items failed"
    exit 1
  }
  puts "$name PASS: $judged items"
  exit 0
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"}]
}
