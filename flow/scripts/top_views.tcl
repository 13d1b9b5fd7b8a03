# Abstract and timing views of the top

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] handoff_libraries.tcl]
set corner $::env(VIEW_CORNER)

# Read the corner's views and the final database with its extracted wires
foreach library [corner_libraries $corner $::env(HANDOFF_TILE_VIEWS) $::env(HANDOFF_GATE_LIBERTY)] {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_PARASITICS)
report_parasitic_annotation

# Read the functional constraints as sign-off does
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1

# Leave every input without a driving cell
# The committed constraints give every input a BUFx4, which would count into every arc of the view, and into each
# input's setup and hold values, while the level above times its own driver and wire to the port. The tile's
# constraints leave it out for TIMING_VIEW; the top's are read as sign-off reads them, with this command ignored.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)

# Write the abstract with the slow corner only
file mkdir [file dirname $::env(VIEW_LIB)]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Wrote $::env(VIEW_LEF)"
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# Time the view's setup and hold values with the derates, and the fast view's outputs from their earliest arrivals
# As for the tile (views.tcl gives the reasons): write_timing_model leaves the derates out of the setup and hold
# values, and gives each output one clock-to-output table from its latest arrival. The top's port delays count
# from a reference register, so the values are timed with the delays as they are and the input's arrival taken
# out again. The resets' values come from their maximum delays, not from a clock's input delay, and stay as
# write_timing_model wrote them; they are listed.
source [file join [file dirname [info script]] view_arcs.tcl]
set checks [arrival_checks]
set earliest {}
if {$corner eq "fast"} {
  unset_timing_derate
  set earliest [earliest_arrivals]
}
lassign [rewrite_timing_view $::env(VIEW_LIB) $checks $earliest keep] check_count output_count kept
puts "Timed $check_count setup and hold groups with the derates and $output_count clocked outputs from their earliest arrivals"
foreach value $kept {
  puts "Kept the value of write_timing_model: [join $value { }]"
}
puts "Wrote $::env(VIEW_LIB)"
