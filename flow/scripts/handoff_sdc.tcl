# Resolved constraints of one mode and corner

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] handoff_libraries.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_SDC)

# Drop the flow's own settings of the constraints
# Sign-off reads the committed files without them: no leaf input margin, the scan enable held in func mode and
# the clock port's driver kept.
foreach name {LEAF_INPUT_MARGIN LEAF_CONTROL_HOLD_MARGIN SCAN_ENABLE_FREE TIMING_VIEW} {
  unset -nocomplain ::env($name)
}

# Read the corner's views and the final database with its extracted wires
set tile_views [expr {[info exists ::env(HANDOFF_TILE_VIEWS)] ? $::env(HANDOFF_TILE_VIEWS) : ""}]
foreach library [corner_libraries $corner $tile_views $::env(HANDOFF_GATE_LIBERTY)] {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)

# Resolve the port delays against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# Note each clock's reference register and its arrival
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach key [lsort [array names ::clock_arrival::chosen $name,*]] {
    set pin $::clock_arrival::chosen($key)
    # Take the mean first, which times the design again after the last constraints
    set mean [sta::time_ui_sta [mean_clock_arrival $name]]
    set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]] 0]
    lappend notes [format "#   %s from %s, clock arrival %.1f ps, mean of the registers %.1f ps" $name \
      [get_full_name $pin] [expr {1e12 * $arrival}] [expr {1e12 * $mean}]]
  }
}
if {![llength $notes]} {
  error "no port delay of $::env(HANDOFF_MODE_SDC) counts from a register"
}

# Declare the session's units, which write_sdc uses without saying so
set units {}
foreach {option quantity} {-time time -capacitance capacitance} {
  if {![regexp {^1([a-zA-Z]+)$} [sta::unit_scale_suffix $quantity] -> unit]} {
    error "unexpected $quantity unit [sta::unit_scale_suffix $quantity]"
  }
  lappend units $option $unit
}

# Write the constraints under a header
set body $output.body
write_sdc -no_timestamp -digits 4 $body
set design [[ord::get_db_block] getName]
set stream [open $output w]
puts $stream "# $design, $mode mode, $corner corner"
puts $stream "# Written by flow/scripts/handoff_sdc.tcl from $::env(HANDOFF_MODE_SDC), read on the final database with"
puts $stream "# its extracted wires and this corner's Liberty, the clock gates' arcs without their condition."
puts $stream "# Port delays count from the clock arrival at one register:"
puts $stream [join $notes \n]
puts $stream "set sdc_version 2.1"
puts $stream "set_units $units"
set reader [open $body]
fcopy $reader $stream
close $reader
close $stream
file delete $body
puts "Wrote $output"
