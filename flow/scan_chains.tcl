# Scan chain stitching

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  for {set hops 0} {$hops < 100} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The flop whose data input a flop drives through at most three gates.
# Synthesis names a synchronizer's second stage after the wire it drives, so
# it is found by connection, not by name.
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Find or make the net on a pin
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_net"]
    $iterm connect $net
  }
  return $net
}

# The net behind an input port and its port buffer, if it has one
proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that a scan output driver feeds: the port's output buffer, or the port.
# Timing-driven placement may remove a driver that is a buffer, and a new one
# then goes in front of this pin.
proc scan_out_sink {port} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

# Remove the buffers between a chain's output driver and its port sink.
# Timing-driven placement buffers the scan output net towards the chain's
# earlier last flop, and those buffers stay where they were when stitching
# moves the driver: in top-route-13 they sent scan_out[60] 160 um west and
# back, 40.8 ps short at SS. The driver then drives the sink directly, and
# the repair after placement buffers the new net.
proc strip_scan_out_buffers {driver port} {
  set block [ord::get_db_block]
  set sink [scan_out_sink $port]
  set sink_net [$sink getNet]
  set driver_net [[$driver findITerm Y] getNet]
  set net $driver_net
  set stale {}
  set stale_nets {}
  while {$net ne $sink_net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {[llength [$net getBTerms]] || $inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [llength $stale] >= 100} {
      utl::error FLW 2 "scan_out\[$port\]: net [$net getName] does not reach the port through buffers."
    }
    lappend stale $inst
    set net [[$inst findITerm Y] getNet]
    lappend stale_nets $net
  }
  if {![llength $stale]} {
    return 0
  }
  $sink disconnect
  $sink connect $driver_net
  foreach inst $stale {
    odb::dbInst_destroy $inst
  }
  foreach net $stale_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $stale]
}

# Order flops along a serpentine through rows, upwards or downwards
proc serpentine {flops upward} {
  set row_height 270
  set keyed {}
  foreach flop $flops {
    lassign [[lindex $flop 0] getLocation] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split a list into equal parts after sorting by one coordinate
proc split_by {units count axis} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $unit]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set parts {}
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# Stitch the scan flops of each clock domain into chains.
# Each plan entry is {clock_port chain_count first_scan_port style}. A style of
# "south" starts and ends every chain at the south edge, "west_east" runs from
# the west edge to the east edge, and "name" orders unplaced flops by name.
proc stitch_chains {plan} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # Group the scan flops by clock port
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }

  # Keep each synchronizer's first stage right ahead of its second stage
  set second_stages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *stage_first* $name] && [string match SDFH* [[$inst getMaster] getName]]} {
      set second [next_stage $inst]
      if {$second ne ""} {
        dict set second_stages $name $second
      }
    }
  }

  set lengths {}
  foreach entry $plan {
    lassign $entry clock count first_port style
    if {![dict exists $domains $clock]} {
      utl::error FLW 1 "No scan flops on clock $clock."
    }

    # Pair synchronizer stages into one unit
    set units {}
    set paired {}
    foreach inst [dict get $domains $clock] {
      if {[dict exists $second_stages [$inst getName]]} {
        set second [dict get $second_stages [$inst getName]]
        lappend units [list $inst $second]
        lappend paired [$second getName]
      }
    }
    foreach inst [dict get $domains $clock] {
      if {[dict exists $second_stages [$inst getName]] || [$inst getName] in $paired} {
        continue
      }
      lappend units [list $inst]
    }

    # Order the units into chains
    set chains {}
    if {$style eq "name"} {
      set sorted [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $units]
      set total [llength $sorted]
      for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      }
    } elseif {$style eq "south"} {
      foreach strip [split_by $units $count x] {
        lassign [split_by $strip 2 x] left right
        lappend chains [concat [serpentine $left 1] [serpentine $right 0]]
      }
    } else {
      foreach band [split_by $units $count y] {
        set columns [split_by $band [expr {max(1, [llength $band] / 40)}] x]
        set ordered {}
        set upward 1
        foreach column $columns {
          set keyed {}
          foreach unit $column {
            lassign [[lindex $unit 0] getLocation] x y
            lappend keyed [list [expr {$upward ? $y : -$y}] $unit]
          }
          foreach item [lsort -integer -index 0 $keyed] {
            lappend ordered [lindex $item 1]
          }
          set upward [expr {!$upward}]
        }
        lappend chains $ordered
      }
    }

    # Connect each chain from its scan input to its scan output
    set port $first_port
    foreach chain $chains {
      set flops [concat {*}$chain]
      set previous [port_buffer_net "scan_in\[$port\]"]
      foreach flop $flops {
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set enable [$flop findITerm SE]
        if {[$enable getNet] eq "NULL"} {
          $enable connect $scan_enable
        }
        set previous [pin_net [$flop findITerm QN]]
      }

      # Drive the scan output so that the chain does not invert.
      # Each SDFH stores the inverse of its shift input, so an odd chain needs an inverter.
      set inverting [expr {[llength $flops] % 2}]
      set master [$db findMaster [expr {$inverting ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
      set driver_name "scan_out_driver_$port"
      set driver [$block findInst $driver_name]
      if {$driver eq "NULL"} {
        set driver [odb::dbInst_create $block $master $driver_name]
        set sink [scan_out_sink $port]
        set out_net [odb::dbNet_create $block "scan_out_net_$port"]
        for {set copy 1} {$out_net eq "NULL"} {incr copy} {
          set out_net [odb::dbNet_create $block "scan_out_net_${port}_$copy"]
        }
        $sink disconnect
        $sink connect $out_net
        [$driver findITerm Y] connect $out_net
      } else {
        set stripped [strip_scan_out_buffers $driver $port]
        if {$stripped} {
          puts "scan: removed $stripped buffers behind scan_out_driver_$port"
        }
        if {[[$driver getMaster] getName] ne [$master getName]} {
          $driver swapMaster $master
        }
      }
      set driver_input [$driver findITerm A]
      $driver_input disconnect
      $driver_input connect $previous
      if {[[lindex $flops end] getPlacementStatus] ne "NONE"} {
        lassign [[lindex $flops end] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      }
      dict set lengths "scan_in\[$port\]" [llength $flops]
      incr port
    }
  }
  remove_dangling
  return $lengths
}

# Remove ties and buffers left without loads
proc remove_dangling {} {
  set block [ord::get_db_block]
  while {1} {
    set unused {}
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          set used 1
        }
      }
      if {!$used} {
        lappend unused $inst
      }
    }
    if {![llength $unused]} {
      break
    }
    foreach inst $unused {
      odb::dbInst_destroy $inst
    }
  }
}
