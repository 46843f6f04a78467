# Global placement
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/scan_chains.tcl
source flow/checks.tcl
read_db $build/4_pdn.odb
source flow/constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Check constraints, macros and supplies before spending time on placement
set faults {}
foreach name $unmatched {
  lappend faults "constraint $name matches nothing"
}
if {![check_setup -unconstrained_endpoints -generated_clocks -loops]} {
  lappend faults "timing setup has unconstrained endpoints, loops or bad generated clocks"
}
lappend faults {*}[macro_faults]
lappend faults {*}[supply_faults]
foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults] && $::env(CHECKS) eq "strict"} {
  utl::error FLW 10 "[llength $faults] faults before placement"
}

# Buffer the ports. Inputs under case analysis are skipped by buffer_ports,
# so their buffers go in one at a time.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net [get_nets test_mode] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer -net_name test_mode_buffered
global_connect

# Place the lane once without timing and move its pins next to their cells.
# The top's pins stay where the floorplan put them.
if {$level eq "attn_lane"} {
  global_placement -skip_io -density $place_density
  place_pins \
    -hor_layers [lindex $pin_layers 0] \
    -ver_layers [lindex $pin_layers 1] \
    {*}$pin_exclusions
}

# Place for timing
global_placement -timing_driven -density $place_density
global_connect

# Stitch the scan chains again by location
set lengths [stitch_chains $scan_plan]
dict for {port length} $lengths {
  puts "scan: chain $port holds $length flops"
}
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_1_global.odb
