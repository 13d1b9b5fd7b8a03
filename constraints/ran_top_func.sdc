# Albatross-RAN top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name host_clk -period 1250 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk host_clk}]

# Scan enable low
# The scan enable is 0 throughout functional operation, so this mode holds it there. The flow sets
# SCAN_ENABLE_FREE and leaves it free instead, so that placement buffers its net of over 8,000 pins and hold is
# repaired on the shift paths: run top-04, with the enable held at 0 in the flow, left the net unbuffered.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
set_input_delay {*}$host_outside -max 625 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 625 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Leaf request ports
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 400 [get_ports {leaf_req_valid[*] leaf_req_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {leaf_req_valid[*] leaf_req_data[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports {leaf_req_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {leaf_req_credit[*]}]

# Leaf response ports
set_input_delay {*}$core_outside -max 400 [get_ports {leaf_rsp_valid[*] leaf_rsp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {leaf_rsp_valid[*] leaf_rsp_data[*]}]

# Scan enable and chains
# In the flow the scan enable is free (see above) and is bounded like the resets, to one core period from its port
# without clock latency and with no hold check: it is static in functional operation, and the shift mode times it
# against its own 10 ns period. Timed from the core clock's mean arrival instead, it reached the host domain's
# flip-flops through the core-to-host bound below, which counts that arrival, and read -333.6 ps on the built trees.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$host_outside -max 400 [get_ports {scan_in[12]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$host_outside -max 400 [get_ports {scan_out[12]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[12]}]

# Asynchronous resets
# Each reset enters a two-flop synchronizer in both domains, so it has no hold check and is bounded to one core period.
# host_rst_n also gates host_req_ready and host_rsp_valid and the handshakes behind them. The same bound times
# those paths, to the two outputs less their output delay, so that a host edge 1 ns after the assertion neither
# takes a request nor hands over a response.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# Host to core crossings
# The request FIFO's write pointer, the response FIFO's read pointer and the host side's reset handshake state
# cross in Gray code into two-flop synchronizers, and the request FIFO's words are read only after their pointer
# has passed. One core period keeps the bits of each code within one sampling edge, and hold has no meaning
# between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Core to host crossings
# The response FIFO's write pointer, the request FIFO's read pointer, the core side's handshake state and the
# response FIFO's words cross the same way and are bounded for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
