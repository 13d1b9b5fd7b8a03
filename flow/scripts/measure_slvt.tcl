# SLVT share

source [file join [file dirname [info script]] measure.tcl]
read_measured
set limit $::env(SLVT_LIMIT)

# Count standard cells by threshold voltage, leaving out taps, fillers and macros
set count [dict create L 0 R 0 SL 0 unknown 0]
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    set flavor unknown
  }
  dict incr count $flavor
}
puts [format "%s: %d standard cells, %d LVT, %d RVT, %d SLVT" $::env(DESIGN_NAME) $cells \
  [dict get $count L] [dict get $count R] [dict get $count SL]]

# Judge
verdict [expr {[dict get $count unknown] == 0}] slvt/flavor "[dict get $count unknown] cells of no known threshold voltage"
if {$cells > 0} {
  set share [expr {double([dict get $count SL]) / $cells}]
  verdict [expr {$share <= $limit}] slvt/share [format "%.2f%% of %d cells are SLVT (at most %g%%)" \
    [expr {100 * $share}] $cells [expr {100 * $limit}]]
} else {
  verdict 0 slvt/share "no standard cell in the database"
}
finish SLVT
