# Wires across the top's spine
#
# Run from the repository: openroad -exit -no_init -no_splash -threads 2 flow/spine_cuts.tcl
# Input: INPUT, a routed top database (build/attn_top/final.odb by default),
# read only. TRACK_USE (0.5) is the share of free tracks the wires may take.
#
# At each lane channel and at the middle of the die, the script counts the
# nets with pins on both sides of the cut, by kind, and their routed
# horizontal segments inside the spine, by layer. It counts the free
# horizontal tracks across the spine at the cut, over logic and over the
# SRAMs, and the spine height that the nets need at TRACK_USE.
source flow/attn_top.settings.tcl
set input build/attn_top/final.odb
if {[info exists ::env(INPUT)]} {
  set input $::env(INPUT)
}
set track_use 0.5
if {[info exists ::env(TRACK_USE)]} {
  set track_use $::env(TRACK_USE)
}

# Read the database of its own
if {![file readable $input]} {
  utl::error FLW 60 "Missing input $input."
}
set db [odb::dbDatabase_create]
odb::read_db $db $input
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$db getDbuPerMicron]

# Find the lanes and SRAMs
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "attn_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
if {[llength $lanes] != 8 || [llength $srams] != 18} {
  utl::error FLW 61 "Found [llength $lanes] lanes and [llength $srams] SRAMs in $input, not 8 and 18."
}

# Find the spine between the lane rows
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set column_boxes {}
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$box yMin] > $middle_y} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
    lappend column_boxes [list [$box xMin] [$box xMax]]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set column_boxes [lsort -integer -index 0 $column_boxes]

# Place the cuts in the lane channels and at the die's middle. The middle
# gets a cut of its own only where it lies outside every channel.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set cuts {}
set middle_in_channel 0
for {set column 0} {$column < 3} {incr column} {
  set left [lindex $column_boxes $column 1]
  set right [lindex $column_boxes [expr {$column + 1}] 0]
  lappend cuts "channel_[expr {$column + 1}]" [expr {($left + $right) / 2}]
  if {$middle_x >= $left && $middle_x <= $right} {
    set middle_in_channel 1
  }
}
if {!$middle_in_channel} {
  lappend cuts middle $middle_x
}

# Place a cut through the middle of the first and the last SRAM column of
# the key and value tiers
set tier_height 0
foreach sram $srams {
  set tier_height [expr {max($tier_height, [[$sram getMaster] getHeight])}]
}
set column_centres {}
foreach sram $srams {
  if {[[$sram getMaster] getHeight] == $tier_height} {
    set box [$sram getBBox]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set column_centres [lsort -integer $column_centres]
lappend cuts tiers_west [lindex $column_centres 0] tiers_east [lindex $column_centres end]
puts [format "spine: %.3f to %.3f um, %.3f um tall, die %.3f um wide, middle x %.3f um%s" \
  [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}] \
  [expr {($spine_top - $spine_bottom) / double($dbu)}] [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
  [expr {$middle_x / double($dbu)}] [expr {$middle_in_channel ? " in a lane channel" : ""}]]

# Read the layers that the SRAMs obstruct
set sram_layers {}
foreach sram $srams {
  foreach obstruction [[$sram getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [lsearch $sram_layers [$layer getName]] < 0} {
      lappend sram_layers [$layer getName]
    }
  }
}

# Find the horizontal routing layers between the top's limits
set layers {}
set first [[$tech findLayer $min_layer] getRoutingLevel]
set last [[$tech findLayer $max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last \
    && [$layer getDirection] eq "HORIZONTAL"} {
    lappend layers [$layer getName]
  }
}

# Collect the supply wires on those layers
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name in $layers} {
        dict lappend supply_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Count the free tracks of each layer across the spine at x. A track is
# taken where a supply wire comes within a spacing of it, and over an SRAM
# or its halo on the layers that the SRAM obstructs.
proc free_tracks {x} {
  global block tech layers supply_boxes srams sram_layers spine_bottom spine_top macro_halo dbu
  set halo [expr {round($macro_halo * $dbu)}]
  set covers {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
      lappend covers [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set result {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set grid [$block findTrackGrid $layer]
    set near {}
    if {[dict exists $supply_boxes $name]} {
      foreach box [dict get $supply_boxes $name] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
          lappend near [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
        }
      }
    }
    set logic 0
    set over_sram 0
    foreach y [$grid getGridY] {
      if {$y < $spine_bottom || $y > $spine_top} {
        continue
      }
      set under_sram 0
      foreach span $covers {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          set under_sram 1
        }
      }
      if {$under_sram && $name in $sram_layers} {
        continue
      }
      set taken 0
      foreach span $near {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      if {$under_sram} {
        incr over_sram
      } else {
        incr logic
      }
    }
    dict set result $name [list $logic $over_sram]
  }
  set sram_height 0
  foreach span $covers {
    set sram_height [expr {$sram_height + [lindex $span 1] - [lindex $span 0]}]
  }
  return [list $result $sram_height]
}

# Name the kind of a signal from a net, port, pin or instance name
proc name_kind {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {lane_result|result_(data|valid|last|ready)|u_result_collect|^res_} $name]} {
    return results
  }
  if {[regexp {lane_load|load_(data|valid|word)|u_row_stage|^row_} $name]} {
    return loads
  }
  if {[regexp {lane_key|lane_value|lane_join|key_(data|valid|first|last|chunk_start|index)$|value_(data|valid|first)$|join_row|u_key_feeder|u_value_feeder|context_branch|scale_branch} $name]} {
    return broadcast
  }
  if {[regexp {fill_|u_kv_fill|write_data} $name]} {
    return fill
  }
  if {[regexp {read_data|u_kv_buffer} $name]} {
    return reads
  }
  return ""
}

# Find a net's kind, tracing back through buffers to a named source. Repair
# buffers give their nets generated names such as net123 or _123_.
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  for {set step 0} {$step < 40} {incr step} {
    set kind [name_kind [$net getName]]
    if {$kind ne ""} {
      return $kind
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set kind [name_kind [$bterm getName]]
        return [expr {$kind eq "" ? "other" : $kind}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return other
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "attn_lane"} {
      set kind [name_kind [[$driver getMTerm] getName]]
      return [expr {$kind eq "" ? "other" : $kind}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      set kind [name_kind [$inst getName]]
      return [expr {$kind eq "" ? "other" : $kind}]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return other
    }
    set net $input
  }
  return other
}

# Find each net's pin span and kind
set kinds {results loads broadcast fill reads clock other}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  lappend spans [list $net [lindex $xs 0] [lindex $xs end]]
}

# Count the routed horizontal segments in the spine that cross each cut
proc routed_crossings {net cut_list} {
  global spine_bottom spine_top
  set counts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $counts
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$previous ne ""} {
        lset previous 2 [[$decoder getLayer] getName]
      }
      continue
    }
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [[$decoder getLayer] getName]
    if {$previous ne ""} {
      lassign $previous x0 y0 layer0
      if {$layer0 eq $layer && $y0 == $y && $y > $spine_bottom && $y < $spine_top} {
        foreach {name cut} $cut_list {
          if {min($x0, $x) < $cut && max($x0, $x) > $cut} {
            dict incr counts "$name $layer"
          }
        }
      }
    }
    set previous [list $x $y $layer]
  }
  return $counts
}

# Count the nets at every cut, and the routed segments of every net
set nets_at {}
set segments {}
set routed 0
foreach span $spans {
  lassign $span net low high
  set crossed 0
  foreach {name cut} $cuts {
    if {$low < $cut && $high > $cut} {
      set crossed 1
    }
  }
  if {!$crossed} {
    continue
  }
  set kind [net_kind $net]
  foreach {name cut} $cuts {
    if {$low < $cut && $high > $cut} {
      dict incr nets_at "$name $kind"
      dict incr nets_at "$name all"
    }
  }
}
foreach span $spans {
  foreach {key count} [routed_crossings [lindex $span 0] $cuts] {
    dict incr segments $key $count
    incr routed $count
  }
}
if {$routed == 0} {
  utl::error FLW 62 "No routed wire crosses a cut in $input. It needs a routed database."
}

# Report each cut
foreach {name cut} $cuts {
  set counts {}
  foreach kind [concat all $kinds] {
    set count [expr {[dict exists $nets_at "$name $kind"] ? [dict get $nets_at "$name $kind"] : 0}]
    lappend counts "$kind $count"
  }
  lassign [free_tracks $cut] tracks sram_height
  set logic_total 0
  set sram_total 0
  set track_text {}
  set segment_text {}
  foreach layer $layers {
    lassign [dict get $tracks $layer] logic over_sram
    incr logic_total $logic
    incr sram_total $over_sram
    lappend track_text "$layer $logic+$over_sram"
    set count [expr {[dict exists $segments "$name $layer"] ? [dict get $segments "$name $layer"] : 0}]
    lappend segment_text "$layer $count"
  }
  set height [expr {($spine_top - $spine_bottom) / double($dbu)}]
  set sram_height [expr {$sram_height / double($dbu)}]
  set logic_density [expr {$logic_total / ($height - $sram_height)}]
  set sram_density [expr {$sram_height > 0 ? $sram_total / $sram_height : 0.0}]
  set nets [dict get $nets_at "$name all"]
  set needed [expr {$sram_height + max(0.0, ($nets / $track_use - $sram_height * $sram_density) / $logic_density)}]
  puts [format "cut %s x %.3f um: nets %s" $name [expr {$cut / double($dbu)}] [join $counts ", "]]
  puts [format "cut %s: routed segments %s" $name [join $segment_text ", "]]
  puts [format "cut %s: free tracks (logic+SRAM) %s, total %d over %.1f um logic and %d over %.1f um SRAM, use %.1f%%" \
    $name [join $track_text ", "] $logic_total [expr {$height - $sram_height}] $sram_total $sram_height \
    [expr {100.0 * $nets / ($logic_total + $sram_total)}]]
  puts [format "cut %s: %.1f tracks per um over logic, %.1f over SRAM, spine height for %d nets at %.0f%% use %.1f um" \
    $name $logic_density $sram_density $nets [expr {100 * $track_use}] $needed]
}
