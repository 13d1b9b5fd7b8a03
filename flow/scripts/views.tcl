# Abstract and timing views

source [file join [file dirname [info script]] load.tcl]
set ::env(TIMING_VIEW) 1
load_stage
estimate_parasitics -placement

file mkdir [file dirname $::env(VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name $::env(DESIGN_NAME)_slow -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LEF) and $::env(VIEW_LIB)"
