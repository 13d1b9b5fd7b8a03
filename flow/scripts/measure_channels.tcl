# Channels between stacked tiles

source [file join [file dirname [info script]] measure.tcl]
read_measured
set limit $::env(CHANNEL_LIMIT)

# Find the tiles
set tiles {}
foreach name $::env(TILE_INSTANCES) {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    verdict 0 tile/$name "not found or not placed"
    continue
  }
  lappend tiles $inst
}

# Group the tiles into stacks by overlapping x spans, each from south to north
set stacks {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $tiles] {
  set box [$inst getBBox]
  set placed 0
  for {set i 0} {$i < [llength $stacks]} {incr i} {
    set first [[lindex $stacks $i 0] getBBox]
    if {[$box xMin] < [$first xMax] && [$first xMin] < [$box xMax]} {
      lset stacks $i end+1 $inst
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend stacks [list $inst]
  }
}

# Measure each channel between neighbors in a stack
foreach stack $stacks {
  puts "Stack [lmap inst $stack {$inst getName}], from south to north"
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set width [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    verdict [expr {$width >= 0 && $width <= $limit}] "channel/[$lower getName]-[$upper getName]" \
      [format "%.3f um (0 to %g um)" $width $limit]
  }
}
finish CHANNELS
