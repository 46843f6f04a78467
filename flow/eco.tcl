# Timing repair on a routed database
#
# Both repair stages run this script: 8_1_eco on the detailed route and
# 8_2_eco on the first repair (ECO_INPUT and ECO_OUTPUT name them). Each
# repairs on the extracted wires and routes every data net again.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/clock_report.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_droute"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "8_1_eco"}]
read_db $build/$input.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Read the routed wires, extracted in a session of their own, at each
# corner. The placement estimate comes first, so that the nets that the
# repair adds or changes get wire parasitics: without it they had none, and
# 13 pins of the final top broke the slew limit by up to 31%.
source flow/tree_constraints.tcl
estimate_parasitics -placement
foreach name $corners {
  read_spef -corner $name $build/$input.spef
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${output}_hold_before.txt

set block [ord::get_db_block]
source flow/route_retry.tcl

# Note each routed clock net's pins, whose wires stay unless they change
set clock_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_pins [$net getName] [net_signature $net]
  }
}

# Balance the top's sinks to the lanes' registers on the routed clock. The
# changed clock nets lose their wires below and are routed again.
if {$level eq "attn_top"} {
  source flow/clock_balance.tcl
  set routed_skew_goal 80
  set routed_clock_rounds 2
  set clock_changes [balance_routed_clock $build/$input.spef]
  puts "eco: [llength $clock_changes] clock delay buffers added or removed"
}

# Keep the registers' masters. They stay in place for their clock wires, so
# a larger register overlapped its neighbour (DPL-0033 in the final stage).
set register_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend register_masters [$master getName]
    }
  }
}
set_dont_use $register_masters

# Repair slew, setup, then hold. The margins cover the new routing of every
# data net below. In top-route-13, routed again after margins of 10 ps, setup
# ended at -4.6 ps and hold at -1.9 ps, and nets of 100 um took up to 1.8
# times the wire capacitance of their earlier route (slew 239 ps before,
# 484 ps after, against 320 ps), so slew is repaired to 60% of the limit.
set setup_margin 20
set hold_margin 15
repair_design -slew_margin 40 -cap_margin 20

# Split the data nets that the extracted wires leave slow
source flow/net_split.tcl
set data_splits [split_slow_loads [slow_data_loads] BUFx4f_ASAP7_75t_R slew_split]
puts "eco: [llength $data_splits] data buffers at slow pins"

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Hold the cells on clock nets in place while legalizing, so that their
# clock wires stay. The delay buffers of the routed balancing are new and
# get legal places.
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match routed_clock_delay* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
    }
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
global_connect

# Remove every data wire, and the wires of the clock nets whose pins
# changed or moved. The other clock wires stay, so that the clock arrivals
# that the repair saw hold after routing: routed again, they moved by up to
# 17 ps a sink and left hold at -31.6 ps (top-route-12). With only the
# changed nets' wires removed, the router stopped at DRT-1231 on a flop's SE
# pin whose neighbours' old wires blocked its access points.
set removed 0
set clock_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    incr removed [remove_net_wire $net]
  } elseif {![dict exists $clock_pins [$net getName]] || [dict get $clock_pins [$net getName]] ne [net_signature $net]} {
    incr clock_removed [remove_net_wire $net]
  }
}
puts "eco: clock wires removed from $clock_removed nets"
puts "eco: wires removed from $removed nets"

# Route the data nets again, globally and then in detail. An incremental
# global route after 3,050 hold buffers had not ended after 25 minutes.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
global_route -congestion_iterations 100 -congestion_report_file $reports/${output}_congestion.rpt
route_with_retry $reports/${output}_drc.rpt $build/logs/$output.log

write_db $build/$output.odb
