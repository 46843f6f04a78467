# Floorplan and scan check
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/checks.tcl
source flow/scan_chains.tcl

# Targets of the plan, which EXPECT="name=value ..." can override. This
# check reads the globally placed netlist without the cells that placement
# repair adds, so its utilization is a sanity check of the core's sizing
# with a wider tolerance. The specification's figure is measured on the
# placed design by checks/utilization.tcl.
set targets {
  lane_utilization 0.58
  top_utilization 0.53
  utilization_tolerance 0.03
  max_aspect 1.3
  max_lane_channel 10.0
  lane_chains 7
  top_chains 64
  max_chain_length 1500
  lane_top_layer M6
  top_top_layer M7
  top_supply_layer M9
}
if {[info exists ::env(EXPECT)]} {
  foreach item $::env(EXPECT) {
    lassign [split $item =] name value
    if {![dict exists $targets $name]} {
      utl::error FLW 30 "Unknown target $name."
    }
    dict set targets $name $value
  }
}

# Read the placed design, from its database or from a DEF
set input "$build/5_1_global.odb"
if {[file exists $build/5_2_place.odb] && [file mtime $build/5_2_place.odb] >= [file mtime $input]} {
  set input $build/5_2_place.odb
}
if {[info exists ::env(INPUT)]} {
  set input $::env(INPUT)
}
if {[file extension $input] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $::env(VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  if {$level eq "attn_top"} {
    read_lef $::env(LANE_DIR)/views/attn_lane.lef
  }
  read_def $input
} else {
  read_db $input
}
puts "check: $level from $input"
set block [ord::get_db_block]
set failures 0

# Record one result
proc judge {ok message} {
  puts "[expr {$ok ? "pass" : "FAIL"}]: $message"
  if {!$ok} {
    incr ::failures
  }
}

# Convert to microns
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
judge [expr {$aspect <= [dict get $targets max_aspect]}] [format "die %.2f x %.2f um, aspect %.3f, at most %s" $die_width $die_height $aspect [dict get $targets max_aspect]]

# Sort the instances
# The plan's utilization counts the scanned netlist, so the buffers that
# placement and repair add are counted apart
set repair_names {^(input|output|place|rebuffer|split|clone|wire|max_cap|max_length|hold|load_slew|fanout|test_mode_buffer)[0-9_]*}
set cell_area 0.0
set placed_area 0.0
set sram_area 0.0
set lanes {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "attn_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set sram_area [expr {$sram_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    set placed_area [expr {$placed_area + $area}]
    if {![regexp $repair_names [$inst getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization as the plan defines it: the lane's cells over its core, and the
# top's cells and SRAMs over its core less the lanes
set tolerance [dict get $targets utilization_tolerance]
if {$level eq "attn_lane"} {
  set target [dict get $targets lane_utilization]
  set measured [expr {$cell_area / $core_area}]
  judge [expr {abs($utilization - $target) < 1e-6}] "flow utilization setting $utilization, plan $target"
  judge [expr {abs($measured - $target) <= $tolerance}] [format "utilization %.3f, plan %.2f within %.2f" $measured $target $tolerance]
  puts [format "info: utilization with placement buffers %.3f" [expr {$placed_area / $core_area}]]
} else {
  set target [dict get $targets top_utilization]
  set lane_area 0.0
  foreach lane $lanes {
    set box [$lane getBBox]
    set lane_area [expr {$lane_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set measured [expr {($cell_area + $sram_area) / ($core_area - $lane_area)}]
  judge [expr {abs($utilization - $target) < 1e-6}] "flow utilization setting $utilization, plan $target"
  judge [expr {abs($measured - $target) <= $tolerance}] [format "utilization of the top's own region %.3f, plan %.2f within %.2f" $measured $target $tolerance]
  puts [format "info: utilization with placement buffers %.3f" [expr {($placed_area + $sram_area) / ($core_area - $lane_area)}]]
}

# Placement of cells and macros
set unplaced 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"
set faults [macro_faults]
foreach fault $faults {
  puts "  $fault"
}
judge [expr {![llength $faults]}] "[llength [concat $lanes $macros]] macros legal and fixed"
set faults [supply_faults]
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
judge [expr {![llength $faults]}] "every supply pin on a net with a grid"

# Keep-outs: a placement blockage over every macro and its halo, and once
# the cells are legal, no cell centre inside one
set dbu [[ord::get_db] getDbuPerMicron]
set uncovered 0
foreach macro [concat $lanes $macros] {
  set box [$macro getBBox]
  set halo [expr {round(([[$macro getMaster] getName] eq "attn_lane" ? $lane_halo : $macro_halo) * $dbu)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
judge [expr {$uncovered == 0}] "$uncovered macros without a keep-out over their halo"
set legal [expr {![string match *5_1_global* $input]}]
if {$legal} {
  set intruders 0
  foreach macro [concat $lanes $macros] {
    set box [$macro getBBox]
    set halo [expr {round(([[$macro getMaster] getName] eq "attn_lane" ? $lane_halo : $macro_halo) * $dbu)}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set cx [expr {$x + [$master getWidth] / 2}]
      set cy [expr {$y + [$master getHeight] / 2}]
      if {$cx > [$box xMin] - $halo && $cx < [$box xMax] + $halo && $cy > [$box yMin] - $halo && $cy < [$box yMax] + $halo} {
        if {$intruders < 5} {
          puts "  [$inst getName] at [um $x] [um $y] in the keep-out of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  judge [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"
}

# Signal pin sides and layers
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
set top_layer [dict get $targets [expr {$level eq "attn_lane" ? "lane_top_layer" : "top_top_layer"}]]
set top_number [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
judge [expr {$max_layer eq $top_layer}] "flow routing layer setting $max_layer, plan $top_layer"
set misplaced {}
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm $die]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
  if {$level eq "attn_lane"} {
    set expected south
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    set lane [expr {$chain / [dict get $targets lane_chains]}]
    if {$lane >= 8} {
      set expected [expr {$direction eq "in" ? "west" : "east"}]
    } else {
      set expected [expr {$lane % 4 >= 2 ? "east" : "west"}]
    }
  } elseif {[regexp {^(fill_|row_|req_)} $name]} {
    set expected west
  } elseif {[regexp {^res_} $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side, plan $expected"
  }
}
foreach item [lrange $misplaced 0 9] {
  puts "  $item"
}
judge [expr {![llength $misplaced]}] "[llength $misplaced] signal pins off their planned edge"
judge [expr {$high == 0}] "$high signal pin shapes above $top_layer"

# Supply pins on the planned layer
set supply_layer [expr {$level eq "attn_lane" ? [dict get $targets lane_top_layer] : [dict get $targets top_supply_layer]}]
judge [expr {$supply_pin_layer eq $supply_layer}] "flow supply pin layer $supply_pin_layer, plan $supply_layer"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
judge [expr {[dict keys $supply_layers] eq [list $supply_layer]}] "supply pins on [dict keys $supply_layers], plan $supply_layer"

# Top arrangement: lanes facing the spine, channels, macro pairs
if {$level eq "attn_top"} {
  set north {}
  set south {}
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach lane $lanes {
    set box [$lane getBBox]
    if {[$box yMin] > $die_middle} {
      lappend north [list [$box xMin] [$box xMax] [$lane getOrient] [$lane getName]]
    } else {
      lappend south [list [$box xMin] [$box xMax] [$lane getOrient] [$lane getName]]
    }
  }
  judge [expr {[llength $north] == 4 && [llength $south] == 4}] "four lanes north and four south"

  # A lane's pins are on its south edge, so north lanes stand upright and south lanes mirrored
  set facing 1
  foreach lane $north {
    if {[lindex $lane 2] ne "R0"} {
      set facing 0
    }
  }
  foreach lane $south {
    if {[lindex $lane 2] ne "MX"} {
      set facing 0
    }
  }
  judge $facing "lane pin edges face the spine (north R0, south MX)"

  # Channels between neighbouring lanes
  set widest 0.0
  foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  judge [expr {$widest <= [dict get $targets max_lane_channel]}] [format "widest lane channel %.2f um, at most %s" $widest [dict get $targets max_lane_channel]]

  # South edge pins lie in the channel between the second and third south lanes
  set row [lsort -integer -index 0 $south]
  set left [lindex $row 1 1]
  set right [lindex $row 2 0]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [pin_side $bterm $die] ne "south"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right} {
      incr outside
    }
  }
  judge [expr {$outside == 0}] "$outside south pins outside the channel between the second and third south lanes"

  # Key macro j mirrored, value macro j upright, facing across one pin channel
  set pairs_ok 1
  for {set j 0} {$j < 8} {incr j} {
    set key ""
    set value ""
    foreach macro $macros {
      if {[regexp "key_bank\\\\?\\\[$j\\\\?\\\]" [$macro getName]]} {
        set key $macro
      }
      if {[regexp "value_bank\\\\?\\\[$j\\\\?\\\]" [$macro getName]]} {
        set value $macro
      }
    }
    if {$key eq "" || $value eq "" || [$key getOrient] ne "MY" || [$value getOrient] ne "R0" ||
        [[$key getBBox] xMax] >= [[$value getBBox] xMin] || [[$key getBBox] yMin] != [[$value getBBox] yMin]} {
      set pairs_ok 0
    }
  }
  judge $pairs_ok "key macros mirrored west of their value macros, pins facing"
}

# Scan chains: follow each from its input port to its output port, through
# port and repair buffers and through the lanes
proc scan_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || [dict size $seen] > 64} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || [string match scan_out_driver_* [$inst getName]] || ($master eq "attn_lane" && [string match scan_in* $pin])} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return ""
}
set chained {}
set chain_faults {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set through_lane ""
  set reached ""
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {$next eq ""} {
      break
    }
    if {[string match *dbBTerm* $next]} {
      set reached [$next getName]
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq "attn_lane"} {
      set through_lane [$inst getName]
      set net [[$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]] getNet]
    } elseif {[string match scan_out_driver_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      incr length
      dict set chained [$inst getName] 1
      set last $inst
      dict set clocks [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$reached ne "scan_out\[$index\]"} {
    lappend chain_faults "scan_in\[$index\] ends at '$reached', not scan_out\[$index\]"
  }
  if {$length > [dict get $targets max_chain_length]} {
    lappend chain_faults "scan_in\[$index\] holds $length flops"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "scan_in\[$index\] mixes clocks [dict keys $clocks]"
  }
  if {$last ne "" && [string match *stage_first* [$last getName]]} {
    lappend chain_faults "scan_in\[$index\] ends on synchronizer stage [$last getName]"
  }
  puts "  chain $index: $length flops[expr {$through_lane ne "" ? " through $through_lane" : ""}], clocks [dict keys $clocks]"
  incr chain_count
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
foreach fault $chain_faults {
  puts "  $fault"
}
set planned [dict get $targets [expr {$level eq "attn_lane" ? "lane_chains" : "top_chains"}]]
judge [expr {$chain_count == $planned}] "$chain_count scan chains, plan $planned"
judge [expr {![llength $chain_faults]}] "chains reach their outputs, keep one clock, stay short and end on no synchronizer"
judge [expr {$loose == 0}] "$loose scan flops outside the chains"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: passed"
