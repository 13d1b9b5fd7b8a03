# Taps and end caps

source [file join [file dirname [info script]] load.tcl]
load_stage

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $platform(TAP_CELL_NAME) \
  -endcap_master $platform(TAP_CELL_NAME)

report_cell_figures taps

save_stage
