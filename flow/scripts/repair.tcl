# Repair before legalization

source [file join [file dirname [info script]] load.tcl]
load_stage
estimate_parasitics -placement

# Slew, capacitance and fanout
# REPAIR_SLEW_MARGIN percent of the limit is kept for the routed wires. In run tile-11 a chain's last flip-flop
# drove 114 um to its scan output buffer and read 402.6 ps of slew once routed, against 320 ps.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)

# Setup at the slow corner, with a margin for legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

report_worst_slack -max
report_tns
report_cell_figures repair

save_stage
