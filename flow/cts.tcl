# Clock tree and timing repair with the tree
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
if {[info exists ::env(SETTINGS_TRIAL)]} {
  source $::env(SETTINGS_TRIAL)
}
source flow/clock_report.tcl
read_db $build/5_2_place.odb
source flow/constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock figure of 51 ohm/um is about two and a half times M5's.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the register tree. The tree builder would
# put them on a macro tree of their own, clocked apart from the registers.
set macro_pins [detach_macro_clocks]

# Build the register tree
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  {*}$clock_tree_options \
  -repair_clock_nets
global_connect

# Hang the SRAMs on the register tree and feed the lanes ahead of it
if {$level eq "attn_top"} {
  source flow/top_clock.tcl
  build_top_clock_feeds $macro_pins
}
detailed_placement

# Source the constraints again with the tree built, so that port delays
# count from the registers' mean clock arrival at each corner
source flow/tree_constraints.tcl
estimate_parasitics -placement
report_clock_latencies $reports/cts_latency_before_repair.txt
write_db $build/6_1_tree.odb
if {[info exists ::env(TREE_ONLY)]} {
  exit
}

# Repair setup, then hold at every corner with a margin for the routed wires
repair_timing -setup -skip_pin_swap -repair_tns 100

# Hold repair can stop at its buffer limit (RSZ-0060). The misses left then
# show in the reports below and in sign-off.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -allow_setup_violations} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the tree and the timing at both corners
report_clock_latencies $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_worst_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold_paths.txt
set summary [open $reports/cts_summary.txt w]
foreach name $corners {
  set scene [sta::find_scene $name]
  puts $summary [format "%s setup_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%s hold_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

write_db $build/6_cts.odb
