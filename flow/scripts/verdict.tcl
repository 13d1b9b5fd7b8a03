# Check verdicts against the listed misses

# Read the listed misses, whose keys name a check as DESIGN-floorplan/ITEM
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} [string trim $line] -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

# A listed miss is still printed, as OPEN, and does not fail the check
set failures 0
proc verdict {passed item words} {
  global failures pending
  set key "$::env(DESIGN_NAME)-floorplan/$item"
  if {$passed} {
    puts "PASS $item: $words"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN $item: $words (listed: [dict get $pending $key])"
  } else {
    puts "FAIL $item: $words"
    incr failures
  }
}
