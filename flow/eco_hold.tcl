# Hold and long-wire mending on the routed top
#
# After the clock leaves are split, the routed clock reaches some registers
# later than the placement estimate of the split nets said, which leaves
# hold misses, and one long lane output wire still misses setup. This stage
# reads the extracted wires, puts a repeater halfway along each slow wire
# of a failing setup path, delays the data pins short of hold, and routes
# again only the nets that it changed. Like the split stage it runs no
# timing repair, which stopped with GRT-0703 on split clock nets.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/clock_report.tcl
source flow/net_split.tcl
read_db $build/$input.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Read the extracted wires at each corner, over placement estimates for the
# nets that this stage adds
source flow/tree_constraints.tcl
estimate_parasitics -placement
foreach name $corners {
  read_spef -corner $name $build/$input.spef
}

# Report the state on the extracted wires
proc report_state {stage} {
  global reports corners
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.txt
  foreach name $corners {
    set scene [sta::find_scene $name]
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "$stage: [llength [slow_data_loads]] slow data pins, [llength [slow_clock_sinks 60]] clock sinks over 60 ps"
}
report_state eco_hold_before

# Note each routed net's pins with their cells' masters and places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [net_signature $net]
  }
}
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before $inst
  }
}

# Return a pin's place in microns
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

global_route -start_incremental

# Put a repeater halfway along each wire of a failing setup path whose
# delay, from its driver's output to the load pin, is over a limit. Every
# path is read before the first insertion, which frees the others.
set setup_target_ps 5.0
set wire_limit_ps 25.0
set repeater_cell BUFx4f_ASAP7_75t_R
set wires [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $setup_target_ps \
  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set previous ""
  set previous_time 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne "" && [get_property $pin direction] eq "input" \
        && $time - $previous_time > $wire_limit_ps} {
      dict set wires $name [list $previous [expr {$time - $previous_time}]]
    }
    set previous ""
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set previous $name
    }
    set previous_time $time
  }
}
set repeaters 0
dict for {load entry} $wires {
  lassign $entry driver delay
  lassign [pin_location [get_pins $load]] x1 y1
  set driver_pin [get_pins -quiet $driver]
  if {![llength $driver_pin]} {
    set driver_pin [get_ports $driver]
  }
  lassign [pin_location $driver_pin] x0 y0
  set location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $load]]] -load_pins [get_pins $load] \
    -buffer_cell $repeater_cell -location $location -buffer_name late_repeater_
  puts [format "eco_hold: repeater for %s to %s, %.1f ps of wire" $driver $load $delay]
  incr repeaters
}
puts "eco_hold: $repeaters repeaters"

# Delay the data pins short of hold by a buffer each round, where setup
# leaves room for it
set hold_target_ps 4.0
set setup_reserve_ps 25.0
set hold_cell BUFx2_ASAP7_75t_R
set mended 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_target_ps \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  # Read every path end first: an insertion frees the others
  set shortfalls [dict create]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $shortfalls $name] || [get_property $pin is_port]} {
      continue
    }
    dict set shortfalls $name [expr {$hold_target_ps - [get_property $end slack]}]
  }
  dict for {name short} $shortfalls {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $short + $setup_reserve_ps} {
      puts "eco_hold: $name short of hold by $short ps, setup slack $setup ps: left"
      continue
    }
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_cell $hold_cell -location [pin_location $pin] -buffer_name hold_mend_
    incr mended
  }
  puts "eco_hold: round $round, [dict size $shortfalls] pins short of hold"
}
puts "eco_hold: $mended hold buffers"
report_state eco_hold_estimate

# Legalize only the new cells: lock every cell placed before
foreach inst $placed_before {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed_before {
  $inst setPlacementStatus PLACED
}
global_connect

# Remove the wires of every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr changed
}
puts "eco_hold: wires removed from $changed nets"
global_route -end_incremental -congestion_report_file $reports/eco_hold_congestion.rpt

# Route the changed nets. Where the router finds a pin without an access
# point (DRT-1231), old wires of untouched nets block it: remove the wires
# on that pin's cell and route again. The error names the pin only in the
# log, which the build writes to logs/ under this stage's name. Violations
# that the router leaves are for the clean-up stage after this one.
set log_file $build/logs/$output.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1} message]} {
    break
  }
  set pin ""
  if {[file exists $log_file]} {
    set handle [open $log_file r]
    set text [read $handle]
    close $handle
    foreach {- found} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set pin $found
    }
  }
  if {$attempt >= 6 || $pin eq ""} {
    error "eco_hold: detailed routing failed: $message"
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_hold: no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_hold: wires removed around $pin, attempt [expr {$attempt + 1}]"
}

write_db $build/$output.odb
