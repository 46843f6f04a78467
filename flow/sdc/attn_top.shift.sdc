# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan shift and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Compute clock ports, 3 ns each way.
# In test mode the raw resets reach the scan flops, so the tester times them
# like any other input.
set outside [at_mean_arrival clk]
set compute_inputs [get_ports {rst_n fill_valid fill_data[*] row_valid row_data[*] res_ready req_ready}]
set compute_outputs [get_ports {fill_ready row_ready res_valid res_data[*] req_valid req_data[*]}]
for {set chain 0} {$chain < 63} {incr chain} {
  lappend compute_inputs [get_ports "scan_in\[$chain\]"]
  lappend compute_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 3000 $compute_inputs
set_input_delay {*}$outside -min 0 $compute_inputs
set_output_delay {*}$outside -max 3000 $compute_outputs
set_output_delay {*}$outside -min 0 $compute_outputs

# Register port clock ports, 3 ns each way
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[63]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[63]}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Bound the crossings between the two clocks by one shift period, because
# the clocks come from separate pins and are not aligned
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Drop hold on the same crossings, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
