# Flat hold repair on the routed top
#
# Stage 8_3_hold delays the top's net into each lane pin that a flat hold
# path at FF crosses with under the target slack (8_3_flat.txt, from
# flow/flat_hold.sh, which says why the lane's view hides such paths).
# The delay cells sit at the lane pin, and only the changed nets are routed
# again.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
set input $::env(HOLD_INPUT)
set output 8_3_hold
read_db $build/$input.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Read the routed wires at each corner, with the placement estimate first
# for the new nets
source flow/tree_constraints.tcl
estimate_parasitics -placement
foreach name $corners {
  read_spef -corner $name $build/$input.spef
}
set block [ord::get_db_block]
source flow/route_retry.tcl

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

# Read the flat paths, keeping the worst slack of each driver and lane
set crossings [dict create]
set handle [open $build/8_3_flat.txt r]
if {[gets $handle line] < 0 || ![regexp {^target (\S+)$} $line - target]} {
  utl::error FLW 40 "hold_fix: 8_3_flat.txt does not begin with its target"
}
while {[gets $handle line] >= 0} {
  if {![regexp {^crossing (\S+) (\S+) (\S+) (\S+) (\S+)$} $line - mode slack driver lane endpoint]} {
    utl::error FLW 41 "hold_fix: unparsed line in 8_3_flat.txt: $line"
  }
  set key [list $driver $lane]
  if {![dict exists $crossings $key] || $slack < [lindex [dict get $crossings $key] 0]} {
    dict set crossings $key [list $slack $endpoint]
  }
}
close $handle
puts "hold_fix: [dict size $crossings] top nets into a lane under $target ps of flat hold slack"

# Find each crossing's lane pins and their setup slack on the lane's view,
# before any insertion leaves the timing stale
set delay_cell BUFx2_ASAP7_75t_R
set setup_floor 40.0
set cell_delay 8.0
set work {}
set report [open $reports/hold_fix.txt w]
puts $report [format "%-8s %-8s %-6s %-40s %s" flat_ps setup_ps cells lane_pins endpoint]
dict for {key value} $crossings {
  lassign $key driver lane
  lassign $value slack endpoint
  set driver_pin [sta::find_pin $driver]
  if {$driver_pin eq "NULL" || $driver_pin eq ""} {
    utl::error FLW 42 "hold_fix: no pin $driver in the top"
  }
  set lane_name [string map {\\ {}} $lane]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
    if {[string map {\\ {}} [[[sta::sta_to_db_pin $pin] getInst] getName]] eq $lane_name} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 43 "hold_fix: the net of $driver reaches no pin of $lane_name"
  }
  set setup 1e30
  foreach pin $pins {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set setup [expr {min($setup, $pin_slack)}]
    }
  }

  # Give each missing 8 ps one cell, and skip a pin whose setup slack at
  # SS, where the cell is about three times slower, would fall under the
  # floor
  set cells [expr {max(1, int(ceil(($target - $slack) / $cell_delay)))}]
  set names [lmap pin $pins {get_full_name $pin}]
  if {$setup < $setup_floor + 3.0 * $cell_delay * $cells} {
    puts $report [format "%-8.1f %-8.1f %-6s %-40s %s" $slack $setup none [join $names ,] $endpoint]
    continue
  }
  puts $report [format "%-8.1f %-8.1f %-6d %-40s %s" $slack $setup $cells [join $names ,] $endpoint]
  lappend work [list $pins $cells]
}
close $report

# Insert the delay cells at the lane pins, each new one ahead of the last
set inserted 0
foreach item $work {
  lassign $item pins cells
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set count 0} {$count < $cells} {incr count} {
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $delay_cell \
      -location $location -buffer_name flat_hold_$inserted -net_name flat_hold_net_$inserted
    incr inserted
  }
}
puts "hold_fix: $inserted delay cells at [llength $work] lane pin groups"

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

# Legalize the new cells only, each with a free site on either side
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
global_connect

# Remove the wires of the changed nets and route them globally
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
puts "hold_fix: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# Move the pins of each net left without guides to a net made in a second
# incremental round, as in flow/eco_fix.tcl: the incremental router can
# pass over a changed net, which the detailed router then leaves unrouted
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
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
puts "hold_fix: [llength $unguided] nets without guides made again"

# Stop on a net still without guides
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    utl::error FLW 44 "hold_fix: net [$net getName] has no route guide"
  }
}

# Route in detail, and stop on any net left without a wire
route_with_retry $reports/${output}_drc.rpt $build/logs/$output.log
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    utl::error FLW 45 "hold_fix: net [$net getName] has no wire"
  }
}

write_db $build/$output.odb
