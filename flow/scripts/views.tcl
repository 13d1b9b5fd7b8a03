# Abstract and timing views

source [file join [file dirname [info script]] load.tcl]
set ::env(TIMING_VIEW) 1

# Read one corner's Liberty, since a session with several corners gives every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries $platform(WC_NLDM_LIB_FILES)
if {$corner eq "typical"} {
  set libraries [string map {_SS_ _TT_} $libraries]
}
if {$corner eq "fast"} {
  set libraries $platform(BC_NLDM_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)

# Time against the built tree with the stage's parasitics
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "placement"}]
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
source $platform(SET_RC_TCL)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
report_parasitic_annotation
read_constraints

# Write the abstract with the slow corner only
file mkdir [file dirname $::env(VIEW_LIB)]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Wrote $::env(VIEW_LEF)"
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# Time the view's setup and hold values with the derates, and the fast view's outputs from their earliest arrivals
# write_timing_model leaves the derates out and gives each output one clock-to-output table, from its latest
# arrival, at every corner. The top applies its derates to the view's delay arcs, but not to a setup or hold value,
# so the tile's own clock and data paths inside those values went without them: on run tile-13's fast view
# leaf_rsp_valid[6] held for 106.2 ps after the clock's edge, and 117.4 ps with the derates. The clock-to-output
# tables read 6 to 7 ps above even the latest arrival at the output's load here: hub_rsp_data[26] read 222.9 ps at
# its 5 fF, where its earliest arrival is 205.9 ps. With each tile as its view, the top's sign-off on run top-16
# saw neither, where flat timing read hold misses of up to 6.7 ps behind tile 1's outputs and, with the top's
# reference register, of up to 17.5 ps at the tiles' leaf inputs. So every view's setup and hold values are timed
# again here from each input with the derates, and the fast corner, where hold binds and setup has about 290 ps
# to spare at the top, gets each clock-to-output table moved to give the earliest arrival at the output's load
# here; the slow and typical views keep the latest, for setup. A second table from the earliest arrivals is no
# way out: OpenSTA keeps one of two timing groups of the same kind between the same pins. The clock-to-output
# arrivals are taken without the derates, which the top applies to those arcs.
source [file join [file dirname [info script]] view_arcs.tcl]
set checks [derated_checks core_clk]
set earliest {}
if {$corner eq "fast"} {
  unset_timing_derate
  set earliest [earliest_arrivals]
}
lassign [rewrite_timing_view $::env(VIEW_LIB) $checks $earliest] check_count output_count
puts "Timed $check_count setup and hold values with the derates and $output_count clocked outputs from their earliest arrivals"
puts "Wrote $::env(VIEW_LIB)"
