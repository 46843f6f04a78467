# Repair on the routed top, routing only the changed nets
#
# Both repair stages of the top run this script: 8_1_fix on the detailed
# route and 8_2_fix on the first round (ECO_INPUT and ECO_OUTPUT name them).
# Each repairs on the extracted wires of its input and routes only the nets
# whose pins changed or moved, so that the other nets keep the wires that
# the extraction measured. Stages that routed every data net again left a
# few nets slower than their repair saw: after two such stages, 31 pins
# broke the slew limit on top-route-13 (eco-trial-1).
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_droute"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "8_1_fix"}]
read_db $build/$input.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Read the routed wires at each corner, with the placement estimate first
# for the nets that the repair adds
source flow/tree_constraints.tcl
estimate_parasitics -placement
foreach name $corners {
  read_spef -corner $name $build/$input.spef
}
set block [ord::get_db_block]
source flow/route_retry.tcl

# List the signal nets of two or more pins that have no route guide, or
# no wire
proc unguided_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Note each net's pins and each cell's master
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Balance the top's flops and SRAMs to the lanes' registers on the routed
# clock (ECO_BALANCE_CLOCK=1, off by default). Routed, the top's sinks
# spread from 487.1 to 581.6 ps at SS against 521.4 to 565.4 ps estimated
# after the tree, with the lanes' registers at 550.5 to 614.8 ps
# (top-route-23), so the top's early sinks get a delay buffer. The changed
# clock nets are routed again with the changed data nets below. On that
# route, the first round's 660 delay buffers left 67 sinks at 523 to
# 530 ps, and a second balanced round lifted them with 156 more
# (fix-trial-5 to 7). On clean-2's route the balanced first round left
# 633 routing markers that no retry cleared, so the flow leaves it off.
if {[info exists ::env(ECO_BALANCE_CLOCK)] && $::env(ECO_BALANCE_CLOCK)} {
  source flow/clock_balance.tcl
  set routed_skew_goal 80
  set routed_clock_rounds 3
  set clock_changes [balance_routed_clock $build/$input.spef]
  puts "eco_fix: [llength $clock_changes] clock delay buffers added or removed"
}

# Keep the registers' masters, which stay in place for their clock wires
set register_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend register_masters [$master getName]
    }
  }
}
set_dont_use $register_masters

# Drive each data net whose extracted wires leave a load over the slew
# limit from a BUFx12f, and cut its wire with a BUFx12f repeater halfway to
# the slow loads. A buffer driver is swapped for the strong one, and any
# other driver gets one at its output. A strong driver alone left 46 of 90
# such nets slow in release-1: their routed wire is about twice their
# bounding box (8.9 kohm and 60.7 fF on a net of 105 um), so its own delay
# is the slow part. The tool's repair estimates each net that it visits from
# placement and does not see them. A repeater that falls on a macro is
# legalized far away (eco-trial-2), so the point slides along the line from
# the driver to the loads until it is clear of every macro. A net whose
# loads have under 50 ps of setup slack gets no repeater: where both halves
# of the route detour, a repeater adds its own delay and cuts little of the
# wire's, and on release-1's 8_2_eco one took a lane result path from
# -69.4 ps to -199.4 ps (fix-trial-2). With that floor the same database
# kept -67.2 ps and 15 pins over the limit against 46 (fix-trial-3).
source flow/net_split.tcl
set strong_master BUFx12f_ASAP7_75t_R
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Find a point clear of the macros (with a margin) between a driver and its
# loads, nearest the middle first
proc repeater_point {from_x from_y to_x to_y boxes} {
  set margin 3.0
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
    set x [expr {$from_x + $share * ($to_x - $from_x)}]
    set y [expr {$from_y + $share * ($to_y - $from_y)}]
    set clear 1
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $x $y]
    }
  }
  return {}
}

set slow_by_net [dict create]
foreach pin [slow_data_loads] {
  dict lappend slow_by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set swapped {}
set inserted 0
set repeaters 0
set strong_drivers {}
dict for {net_name pins} $slow_by_net {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] - driver_x driver_y
  set driver_x [ord::dbu_to_microns $driver_x]
  set driver_y [ord::dbu_to_microns $driver_y]

  # Cut the wire to the slow loads halfway
  set load_x 0.0
  set load_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set load_x [expr {$load_x + [ord::dbu_to_microns $x] / [llength $pins]}]
    set load_y [expr {$load_y + [ord::dbu_to_microns $y] / [llength $pins]}]
  }
  set point [repeater_point $driver_x $driver_y $load_x $load_y $macro_boxes]
  set load_slack 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set load_slack [expr {min($load_slack, $slack)}]
    }
  }
  if {[llength $point] && $load_slack >= 50.0} {
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $strong_master \
      -location $point -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
    incr repeaters
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne $strong_master} {
      utl::error FLW 34 "no repeater drives [get_full_name [lindex $pins 0]]"
    }
    lappend strong_drivers [$buffer getName]
    set pins [list [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]
  }

  # Strengthen the driver
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    if {[[$driver_inst getMaster] getName] ne $strong_master} {
      lappend swapped $driver_inst
    }
    lappend strong_drivers [$driver_inst getName]
    continue
  }
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $strong_master \
    -location [list $driver_x $driver_y] \
    -buffer_name slew_fix_$inserted -net_name slew_fix_net_$inserted
  incr inserted

  # Find the new buffer from its load, since a buffer for one load pin
  # takes a name of the tool's own
  set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne $strong_master} {
    utl::error FLW 31 "no new buffer drives [get_full_name [lindex $pins 0]]"
  }
  lappend strong_drivers [$buffer getName]
}

# List the lane outputs over their slew limit
proc slow_block_outputs {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffer each lane output that its net leaves over the slew limit, at the
# pin, where the legalizer moves the buffer into the channel. The lane's
# view limits its pins to 160 ps, and lane[5]'s scan_out[2] reached 172 ps
# driving 82 um of the top's wire to a buffer that placement had put far
# away (fix-trial-4). A net that also leaves the die is left to the tool.
set pin_buffers 0
foreach pin [slow_block_outputs] {
  set net [get_nets -of_objects $pin]
  if {[llength [get_ports -quiet -of_objects $net]]} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -net $net -load_pins $loads -buffer_cell $strong_master -location $location \
    -buffer_name lane_pin_buffer_$pin_buffers -net_name lane_pin_net_$pin_buffers
  incr pin_buffers
  set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne $strong_master} {
    utl::error FLW 35 "no buffer drives [get_full_name [lindex $loads 0]]"
  }
  lappend strong_drivers [$buffer getName]
}
puts "eco_fix: $pin_buffers lane outputs buffered at the pin"

# Swap the buffer drivers after the insertions, and estimate and read the
# extraction again. A swap between insertions left the estimator in an
# inconsistent state (EST-0104).
foreach inst $swapped {
  $inst swapMaster [[ord::get_db] findMaster $strong_master]
}
estimate_parasitics -placement
foreach name $corners {
  read_spef -corner $name $build/$input.spef
}
foreach name $strong_drivers {
  set_dont_touch [get_cells $name]
}
puts "eco_fix: [dict size $slow_by_net] slow data nets, $repeaters repeaters, [llength $swapped] drivers swapped for $strong_master, $inserted buffers inserted"

# Delay each load that misses hold on the extraction, in the last round.
# The tool's hold repair judges the nets that it changes by their
# placement estimate. On clean-6 it took an SRAM data input that the
# extraction read at -2.9 ps at FF for mended in both rounds, and the miss
# reached the final database. A load with under 30 ps of setup slack is
# left to the tool.
set hold_delays 0
if {[info exists ::env(ECO_KEEP_BUFFERS)] && $::env(ECO_KEEP_BUFFERS)} {

  # Collect the loads before the first insertion, which leaves the paths
  # found before it stale: reading the third path after two insertions
  # aborted OpenSTA (trial-12)
  set loads {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
    set load [get_property $path endpoint]
    set setup_slack [get_property $load slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < 30.0} {
      continue
    }
    lappend loads $load
  }
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
    insert_buffer -net [get_nets -of_objects $load] -load_pins [list $load] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_delay_$hold_delays -net_name hold_delay_net_$hold_delays
    incr hold_delays
  }
}
puts "eco_fix: $hold_delays hold misses delayed at their loads"

# Repair slew, setup and hold. The tool's slew repair stops with RSZ-3006
# when it tries to buffer a net ahead of a load that is held, as a strong
# driver's input is (trial-11), so the nets into the strong drivers are held
# too while it runs.
set held_nets [dict create]
foreach name $strong_drivers {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set held_nets [get_full_name $net] $net
    }
  }
}
dict for {name net} $held_nets {
  set_dont_touch $net
}
repair_design -slew_margin 10 -cap_margin 10
dict for {name net} $held_nets {
  unset_dont_touch $net
}
puts "eco_fix: [dict size $held_nets] nets into strong drivers held during the slew repair"
# The last round keeps every buffer (ECO_KEEP_BUFFERS). A removed buffer
# joins two routed nets into one that only the placement estimate sees, and
# on the second round of top-route-22 one such net came out at 46 fF from a
# BUFx3 with loads at 474 ps, against 17 fF and one load before.
set removal [expr {[info exists ::env(ECO_KEEP_BUFFERS)] && $::env(ECO_KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin 5 -skip_pin_swap -repair_tns 100 {*}$removal

# The last round repairs hold only where setup stays met, since no later
# round measures its routes. With 10 ps of margin, clean-6's last round
# added 142 hold buffers, and its route left 97 markers, each between a
# new net and an old one, that no retry cleared. With 5 ps, top-route-23
# met hold by 3.2 ps in sign-off (signoff-top-11).
if {$removal eq ""} {
  repair_timing -hold -hold_margin 5 -allow_setup_violations
} else {
  repair_timing -hold -hold_margin 5
}
foreach name $strong_drivers {
  unset_dont_touch [get_cells $name]
}

# The last round (ECO_KEEP_BUFFERS) routes only its changed nets, in the
# global router's incremental mode, so that the other nets keep the wires
# that its extraction measured. The first round routes the whole top
# again: routed only on its changed nets, the first round of top-route-24
# left 120 shorts that no retry cleared. Routed from scratch, the last
# round of top-route-24 turned +2.2 ps of setup and +0.4 ps of hold on its
# input into -18.7 ps and -8.0 ps.
set full_route [expr {$removal eq ""}]
if {!$full_route} {
  # Start the global router's incremental mode, and connect each pin of the
  # changed nets again, so that the router notes them
  set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
  set_global_routing_layer_adjustment M2 $routing_adjustment_m2
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Legalize the new and resized cells only
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
# Give the new cells a free site on each side, so that their pins keep
# access points among the old routes. Without it the first round of
# trial-11 left 138 markers, 92 of them on its new nets, that three
# retries over up to 13,460 nets did not move.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
global_connect

if {$full_route} {
  # Count the changed nets
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      incr changed
    }
  }
  puts "eco_fix: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed nets changed"

  # Route the whole top again from a new global route
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    remove_net_wire $net
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
  set_global_routing_layer_adjustment M2 $routing_adjustment_m2
  global_route -congestion_iterations 100 -congestion_report_file $reports/${output}_congestion.rpt -verbose
} else {
  # Remove the wires of the nets whose pins changed or moved
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      remove_net_wire $net
      incr changed
    }
  }
  puts "eco_fix: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed nets changed"

  # Route the changed nets globally
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

  # Move the pins of each net left without guides to a net made in a second
  # incremental round. The incremental router passed over 10 of the 133
  # changed nets of top-route-14 (nets that the repair had made before the
  # first round), and the detailed router then left them with no wire at
  # all, which only sign-off's LVS found. A net made during the round gets
  # its guides.
  set unguided [unguided_nets $block]
  if {[llength $unguided]} {
    global_route -start_incremental
    foreach name $unguided {
      set net [$block findNet $name]
      set fresh [odb::dbNet_create $block ${name}_guided]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
    }
    global_route -end_incremental
  }
  puts "eco_fix: [llength $unguided] nets without guides made again"
}
set unguided [unguided_nets $block]
if {[llength $unguided]} {
  utl::error FLW 32 "eco_fix: [llength $unguided] nets without guides: [lrange $unguided 0 9]"
}

# Route in detail, and stop on any net left without a wire
route_with_retry $reports/${output}_drc.rpt $build/logs/$output.log
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  utl::error FLW 33 "eco_fix: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

write_db $build/$output.odb
