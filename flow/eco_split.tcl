# Slew splits after the last routing
#
# Each routing of the top takes some nets the long way round, and the last
# one left a slow lane output (setup miss) and clock leaves whose far sinks
# break the clock slew limit. This stage splits those nets on the extracted
# wires, delays the data pins that the later clock edges leave short of
# hold, and routes again only the nets that it changed. It runs no timing
# repair: with a split clock net in the database, repair_timing stopped
# with GRT-0703 in the global router's incremental mode.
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
report_state eco_split_before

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

global_route -start_incremental

# Split slow data nets and slow clock leaves. The specification's 60 ps
# clock slew limit is at the typical corner, and the slow corner's edge on
# these wires is longer, so 50 ps at the slow corner leaves a margin.
set data_splits [split_slow_loads [slow_data_loads] BUFx4f_ASAP7_75t_R late_split]
set clock_splits [split_slow_loads [slow_clock_sinks 50] [lindex $clock_buffers 0] late_clock_split]
mark_clock_nets $clock_splits
puts "eco_split: [llength $data_splits] data and [llength $clock_splits] clock buffers at slow pins"

# Delay the data pins short of hold by a buffer each round, where setup
# leaves room for it. The split clock leaves reach their sinks later, which
# costs hold at their registers' inputs.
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
      puts "eco_split: $name short of hold by $short ps, setup slack $setup ps: left"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_cell $hold_cell -location $location -buffer_name hold_mend_
    incr mended
  }
  puts "eco_split: round $round, [dict size $shortfalls] pins short of hold"
}
puts "eco_split: $mended hold buffers"
report_state eco_split_estimate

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
puts "eco_split: wires removed from $changed nets"
global_route -end_incremental -congestion_report_file $reports/eco_split_congestion.rpt

# Route the changed nets. Where the router finds a pin without an access
# point (DRT-1231), old wires of untouched nets block it: remove the wires
# on that pin's cell and route again. The error names the pin only in the
# log, which the build writes to logs/ under this stage's name.
set log_file $build/logs/$output.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_split_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1} message]} {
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
    error "eco_split: detailed routing failed: $message"
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_split: no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_split: wires removed around $pin, attempt [expr {$attempt + 1}]"
}

write_db $build/$output.odb
