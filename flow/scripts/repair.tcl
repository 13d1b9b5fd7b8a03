# Repair before legalization

source [file join [file dirname [info script]] load.tcl]
load_stage
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Setup at the slow corner, with a margin for legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

report_worst_slack -max
report_tns
report_cell_figures repair

save_stage
