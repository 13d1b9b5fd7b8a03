# Stage report

source [file join [file dirname [info script]] load.tcl]
load_stage
estimate_parasitics -placement

set report $::env(STAGE_REPORT)
file mkdir [file dirname $report]

# Timing at the slow corner, with the derates and uncertainty of the constraints
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Figures
set figures [report_cell_figures $::env(STAGE_NAME)]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [format "%s cells %d cell_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f setup_slack_ps %.1f tns_ps %.1f hold_slack_ps %.1f" \
  $::env(STAGE_NAME) [dict get $figures cells] [dict get $figures cell_area] \
  [expr {100 * [dict get $figures utilization]}] [expr {100 * [dict get $figures slvt_share]}] \
  [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
puts $summary
set stream [open $report a]
puts $stream "\n$summary"
close $stream

# Hold the SLVT share to its limit
if {[dict get $figures slvt_share] > $::env(SLVT_LIMIT)} {
  error [format "SLVT share %.1f%% is over the limit of %.1f%%" \
    [expr {100 * [dict get $figures slvt_share]}] [expr {100 * $::env(SLVT_LIMIT)}]]
}
