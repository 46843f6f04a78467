# Threshold swaps on the routed top
#
# A cell and its low-threshold twin share a footprint and pin shapes, so a
# swap on the routed database needs no new wires. This stage swaps the
# regular-threshold cells on the data paths that still miss setup on the
# extracted wires, and leaves the clock tree and the registers alone.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set input $::env(SWAP_INPUT)
set output $::env(SWAP_OUTPUT)
source flow/libraries.tcl
source flow/$level.settings.tcl
read_db $build/$input.odb

# Read the extracted wires at each corner
source flow/tree_constraints.tcl
foreach name $corners {
  read_spef -corner $name $build/$input.spef
}

# Report worst setup and hold at each corner
proc report_slack {stage} {
  global corners
  foreach name $corners {
    set scene [sta::find_scene $name]
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slack vt_swap_before

# Swap the cells of each failing path to their low-threshold twins. Paths
# are read in full before the first swap.
set setup_target_ps 5.0
set db [ord::get_db]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $setup_target_ps \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || ![string match *_ASAP7_75t_R $master]} {
        continue
      }
      dict set cells [$inst getName] $master
    }
  }
  set count 0
  dict for {name master} $cells {
    set twin [$db findMaster [string range $master 0 end-1]L]
    if {$twin eq "NULL"} {
      puts "vt_swap: no low-threshold twin of $master for $name"
      continue
    }
    [[ord::get_db_block] findInst $name] swapMaster $twin
    incr count
  }
  puts "vt_swap: round $round, $count cells swapped"
  incr swapped $count
  if {!$count} {
    break
  }
}
puts "vt_swap: $swapped cells swapped"
report_slack vt_swap_after

write_db $build/$output.odb
