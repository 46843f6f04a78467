# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# Compute clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan shift and test mode off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because they have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# KV fill
set outside [at_mean_arrival clk]
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 500 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 500 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Row input
set row_inputs [get_ports {row_valid row_data[*]}]
set_input_delay {*}$outside -max 445 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max 445 [get_ports row_ready]
set_output_delay {*}$outside -min 0 [get_ports row_ready]

# Result and chunk request
set result_outputs [get_ports {res_valid res_data[*] req_valid req_data[*]}]
set_output_delay {*}$outside -max 555 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 555 [get_ports {res_ready req_ready}]
set_input_delay {*}$outside -min 0 [get_ports {res_ready req_ready}]

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 1600 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 1600 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports, idle in functional operation, at 444 ps each way (40% of the
# compute period). Chain 63 runs through the register port's flops and
# takes the same figure on its own clock.
set scan_budget 444
set compute_scan_inputs {}
set compute_scan_outputs {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend compute_scan_inputs "scan_in\[$chain\]"
  lappend compute_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $scan_budget [get_ports $compute_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $compute_scan_inputs]
set_output_delay {*}$outside -max $scan_budget [get_ports $compute_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $compute_scan_outputs]
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[63]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[63]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[63]}]

# Bound the crossings between the two clocks by one compute period.
# The register port holds request, address and data stable until the
# acknowledge returns through two-stage synchronizers, so only the delay of
# each crossing wire matters, not its phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Drop hold on the same crossings, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Bound the compute reset, asserted asynchronously, by one compute period.
# It reaches its synchronizer and gates the handshake outputs directly.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]

# Drop hold on the compute reset, which is asynchronous
set_false_path -hold -from [get_ports rst_n]

# Bound the register port reset by one period of its clock
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]

# Drop hold on the register port reset, which is asynchronous
set_false_path -hold -from [get_ports cfg_rst_n]
