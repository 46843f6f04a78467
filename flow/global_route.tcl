# Global routing and timing repair on its wires
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/clock_report.tcl
read_db $build/6_cts.odb
source flow/tree_constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}

# Route signals and clocks on the level's layers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair slew and capacitance on the routed estimate, then timing, then
# legalize the repairs and route their nets again. The top repeats the
# round: on top-route-16 the first round met setup on its own estimate, and
# legalizing and routing its 411 buffers left -79.6 ps and slew misses on
# nets that the round had shortened or left unbuffered.
set rounds [expr {[info exists groute_repair_rounds] ? $groute_repair_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_pin_swap -repair_tns 100
  if {![info exists hold_after_routing] || !$hold_after_routing} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -allow_setup_violations
  }

  global_route -start_incremental
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
}
check_placement -verbose
estimate_parasitics -global_routing

# Report timing at both corners and the tree
report_clock_latencies $reports/groute_latency.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_worst_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
set summary [open $reports/groute_summary.txt w]
foreach name $corners {
  set scene [sta::find_scene $name]
  puts $summary [format "%s setup_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%s hold_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/groute.png

write_db $build/7_groute.odb
