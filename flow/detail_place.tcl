# Repair and detailed placement
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
set place_input [expr {[info exists ::env(PLACE_INPUT)] ? $::env(PLACE_INPUT) : "5_1_global"}]
read_db $build/$place_input.odb
source flow/constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# Repair slew, capacitance and fanout. Repair skips nets held constant, so
# test mode is freed meanwhile to get its long net buffered.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Repair setup where the level asks for it
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -repair_tns 100
}

# Legalize and connect the new cells' supplies
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_worst_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# List the worst endpoints with their logic depth
set top [sta::top_instance]
set handle [open $reports/place_paths.txt w]
puts $handle [format "%-9s %-6s %-6s %-60s %s" slack_ps cells gates startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set start_inst [$start instance]
  set cells 0
  set gates 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {![$pin is_driver] || $inst eq $top || $inst eq $start_inst} {
      continue
    }
    incr cells
    if {![regexp {^(BUF|INV|HB)} [[$inst liberty_cell] name]]} {
      incr gates
    }
  }
  puts $handle [format "%-9.1f %-6d %-6d %-60s %s" [get_property $path slack] $cells $gates [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
close $handle

# Sum cells and area the way the plan defines utilization
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $reports/place_summary.txt w]
puts $summary "level $level"
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_um %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
if {$level eq "attn_lane"} {
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
}
puts $summary [format "signoff_utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

# Write the database, the DEF and a picture of the placement
write_db $build/5_2_place.odb
write_def $build/5_2_place.def
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
