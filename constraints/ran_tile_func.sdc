# Tile constraints, functional mode

# Clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Timing views for the top are written without drivers, which the top times itself: the clock's would count into
# every arc, and an input's into its setup and hold values (on run tile-13's views, about 9 ps more setup and 9 ps
# less hold at leaf_rsp_valid[6] at the fast corner than flat timing read).
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built
# The timing views count them from the clock's edge at the port instead: their setup and hold values are timed
# from each input with the input delays set again, which OpenSTA can't do over a delay with a reference pin.
source /opt/signoff/sdc.tcl
# As at_mean_arrival does, the clock is propagated once the tree is built.
if {[info exists ::env(TIMING_VIEW)]} {
  set outside {-clock core_clk}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
  }
} else {
  set outside [at_mean_arrival core_clk]
}

# Hub port inputs
set hub_inputs [get_ports {hub_req_valid hub_req_data[*] hub_rsp_credit}]
set_input_delay {*}$outside -max 450 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs

# Hub port outputs
set hub_outputs [get_ports {hub_req_credit hub_rsp_valid hub_rsp_data[*]}]
set_output_delay {*}$outside -max 450 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# Reset from the hub's tile reset register
set_input_delay {*}$outside -max 450 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Leaf inputs arrive later in the flow
# At the top each leaf input passes the top's port buffer, and hold buffers where the top needs them, inside the
# same 400 ps budget (with the die-edge pin plan it also crossed up to 86 um of M7), so the flow closes the tile's
# leaf inputs LEAF_INPUT_MARGIN earlier. Sign-off reads the budget.
set leaf_input_delay 400
if {[info exists ::env(LEAF_INPUT_MARGIN)]} {
  set leaf_input_delay [expr {400 + $::env(LEAF_INPUT_MARGIN)}]
}
# The leaf control inputs (response valid, request credit) also hold LEAF_CONTROL_HOLD_MARGIN less in the flow. At
# the top, their budgets count from the top's reference register, which the tiles' late branches follow by more
# than the tile's own reference: with the tile's views timed with their derates, run top-16's top read hold of
# -17.2 ps at FF on tile 4's leaf_rsp_valid[6] (flat -17.5 ps), and its hold repair could not buffer those nets at
# the top, since the same inputs reach clock-gate enables with +7 ps of setup at SS. Inside the tile the short
# paths end on the pending and credit counters, with more than 240 ps of setup to spare at SS.
set leaf_control_hold_delay 0
if {[info exists ::env(LEAF_CONTROL_HOLD_MARGIN)]} {
  set leaf_control_hold_delay [expr {-$::env(LEAF_CONTROL_HOLD_MARGIN)}]
}

# Leaf request ports
set leaf_outputs [get_ports {leaf_req_valid[*] leaf_req_data[*]}]
set_output_delay {*}$outside -max 400 $leaf_outputs
set_output_delay {*}$outside -min 0 $leaf_outputs
set_input_delay {*}$outside -max $leaf_input_delay [get_ports {leaf_req_credit[*]}]
set_input_delay {*}$outside -min $leaf_control_hold_delay [get_ports {leaf_req_credit[*]}]

# Leaf response ports
set leaf_inputs [get_ports {leaf_rsp_valid[*] leaf_rsp_data[*]}]
set_input_delay {*}$outside -max $leaf_input_delay $leaf_inputs
set_input_delay {*}$outside -min $leaf_control_hold_delay [get_ports {leaf_rsp_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {leaf_rsp_data[*]}]

# Scan ports
# The scan enable and the chains are timed at the functional clock here, so that the flow
# repairs hold on the shift paths and the enable reaches every flop within one cycle.
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
