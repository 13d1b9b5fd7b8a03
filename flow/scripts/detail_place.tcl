# Detailed placement

source [file join [file dirname [info script]] load.tcl]
load_stage

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_cell_figures detail_place

save_stage
