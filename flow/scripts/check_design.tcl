# Constraint, macro and supply checks of a placed database

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(STAGE_INPUT)

set failures 0
proc verdict {passed item words} {
  global failures
  if {$passed} {
    puts "PASS $item: $words"
  } else {
    puts "FAIL $item: $words"
    incr failures
  }
}

# Read the constraints and keep every warning
utl::redirectStringBegin
set read_error [catch {read_constraints} message]
set log [utl::redirectStringEnd]
puts $log
verdict [expr {!$read_error}] sdc "read $::env(SDC_FILE) [expr {$read_error ? "failed: $message" : "without error"}]"
set unmatched [regexp -all -line {^\[?WARNING.*(not found|no valid|matches nothing|ignored)} $log]
verdict [expr {$unmatched == 0}] unmatched "$unmatched constraints name objects that do not exist"

# Unconstrained endpoints, inputs and outputs
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops
set setup [sta::redirect_string_end]
puts $setup
set findings [regexp -all -line {^Warning:} $setup]
verdict [expr {$findings == 0}] constrained "check_setup gives $findings warnings"

# Macros inside the core, on the grid, apart and upright or mirrored
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  verdict [$macro isPlaced] "macro/$name" "placed [$macro getPlacementStatus]"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro/$name" "inside the core"
  lassign [$macro getOrigin] x y
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "macro/$name" "origin on the manufacturing grid"
  verdict [expr {[$macro getOrient] in {R0 R180 MX MY}}] "macro/$name" "orientation [$macro getOrient]"
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      verdict 0 "macro/$name" "overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros"

# Supply pins on supply nets
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      incr loose
      if {$loose <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
verdict [expr {$loose == 0}] supply "$loose supply pins on no supply net"
# A grid that reaches every cell once the cells sit in rows
# Cells from global placement are not in rows yet, so only the grid itself is judged then.
puts "Checking whether the placement is legal; an error from check_placement below means it is not yet"
set legal [expr {![catch {check_placement} message]}]
set scope [expr {$legal ? {} : {-floorplanning}}]
puts "Placement is [expr {$legal ? "legal" : "global"}], so the grid check [expr {$legal ? "includes every cell" : "covers the grid alone"}]"
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net {*}$scope} message]
  verdict [expr {!$grid_error}] "grid/$net" [expr {$grid_error ? $message : "connected"}]
}

if {$failures} {
  puts "CHECK FAIL: $failures failures"
  exit 1
}
puts "CHECK PASS"
