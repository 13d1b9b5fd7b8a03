# Tile constraints, scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode
# Hold scan_en at 1 so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Timing views for the top are written without the clock's driver, which would count into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Hub and leaf inputs
set data_inputs [get_ports {core_rst_n hub_req_valid hub_req_data[*] hub_rsp_credit leaf_req_credit[*] leaf_rsp_valid[*] leaf_rsp_data[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Hub and leaf outputs
set data_outputs [get_ports {hub_req_credit hub_rsp_valid hub_rsp_data[*] leaf_req_valid[*] leaf_req_data[*]}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
