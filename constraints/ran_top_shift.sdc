# Albatross-RAN top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk host_clk}]

# Shift mode
# Hold scan_en at 1 so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Typical-only SRAM views
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan chains by domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Host port
set host_outside [at_mean_arrival host_clk]
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_status[*]}]
set_input_delay {*}$host_outside -max 4000 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 4000 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Leaf ports
set core_outside [at_mean_arrival core_clk]
set leaf_inputs [get_ports {leaf_req_credit[*] leaf_rsp_valid[*] leaf_rsp_data[*]}]
set leaf_outputs [get_ports {leaf_req_valid[*] leaf_req_data[*]}]
set_input_delay {*}$core_outside -max 4000 $leaf_inputs
set_input_delay {*}$core_outside -min 0 $leaf_inputs
set_output_delay {*}$core_outside -max 4000 $leaf_outputs
set_output_delay {*}$core_outside -min 0 $leaf_outputs

# Scan chains
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$host_outside -max 4000 [get_ports {scan_in[12]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$host_outside -max 4000 [get_ports {scan_out[12]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[12]}]

# Asynchronous resets
# Each reset enters a two-flop synchronizer in both domains, so it has no hold check and is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# host_rst_n also gates host_req_ready and host_rsp_valid. Those two outputs count 4 ns of output delay in this
# mode, so their paths from the reset get 5 ns, which leaves the 1 ns inside the die of the reset's other paths.
set_max_delay 5000 -ignore_clock_latency -from [get_ports host_rst_n] -to [get_ports {host_req_ready host_rsp_valid}]

# Host to core crossings
# The FIFO pointers, the FIFO words and the reset handshake keep their functional bound, since shift moves no
# data between the domains and the paths are the same wires. Hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Core to host crossings
# The same bound holds in this direction for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
