# Lane constraints, functional mode

source /opt/signoff/sdc.tcl

# Compute clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift and test mode off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive inputs and load outputs.
# Leave the driver out while the lane's timing views are written, because
# write_timing_model would count its delay into every arc of the view.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets.
# Leaf registers of the top's broadcast tree stand in the spine in front of the
# lane's pins and drive every input; registers of the top in the same place
# read every output. Each side of the boundary gets 40% of the period, so the
# top keeps 40% for its clock-to-output and wire and the lane 60% less the
# uncertainty for its own input or output path.
set budget [expr {0.40 * $period}]
set outside [at_mean_arrival clk]

# Key and value stream
set stream_inputs [get_ports {key_valid key_data[*] key_first key_last key_chunk_start key_index[*] join_row value_valid value_first value_data[*]}]
set_input_delay {*}$outside -max $budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# Row loading and row settings
set row_inputs [get_ports {load_valid load_word[*] load_data[*] context_chunks[*] scale[*]}]
set_input_delay {*}$outside -max $budget $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set row_outputs [get_ports {next_loaded can_join last_chunk row_active}]
set_output_delay {*}$outside -max $budget $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs

# Result handshake
set_input_delay {*}$outside -max $budget [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, idle in functional operation
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
