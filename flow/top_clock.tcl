# Top clock feeds for the SRAMs and the lanes

source flow/net_split.tcl

# Nets of a tree below a root net, through buffers only
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Driver location of a net, in database units
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Connect each SRAM clock pin to a net of its register tree through a
# buffer of its own at the pin: of the tree's nets that pass within reach of
# the pin, the latest whose clock, with the buffer's delay, arrives no later
# than the registers' mean. The balancing below delays an early SRAM to the
# lanes' window but cannot bring a late one forward. Nets above the leaves
# count too, since the leaf nearest the row stage's SRAMs clocked them 42 ps
# after the mean. An SRAM clock pin loads 25 fF, as much as 50 flops. Hung
# on the leaves directly, they took 22 flop clock pins on their leaves over
# the 60 ps slew limit at TT (signoff-top-13).
proc hang_srams_on_leaves {pins reach} {
  global sram_clock_buffer sram_buffer_delay
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk [lindex $::corners 0]]
  foreach entry $pins {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] - pin_x pin_y
    set candidates {}
    foreach net [tree_nets [$block findNet $root_name]] {

      # Measure from the net's nearest pin, and keep nets that feed
      # registers or buffers
      set distance 1e18
      set feeds 0
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] - x y
        set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
        set master [[$other getInst] getMaster]
        if {[$other isInputSignal] && ![$master isBlock] && ([$master isSequential] || [string match BUF* [$master getName]])} {
          set feeds 1
        }
      }
      if {!$feeds} {
        continue
      }
      set arrival [leaf_arrival $net]
      lappend candidates [list $net $distance [expr {abs($arrival + $sram_buffer_delay - $mean)}] $arrival]
    }
    if {![llength $candidates]} {
      utl::error FLW 20 "no tree net below $root_name for [[$iterm getInst] getName]"
    }
    set near {}
    foreach candidate $candidates {
      if {[lindex $candidate 1] <= [ord::microns_to_dbu $reach]} {
        lappend near $candidate
      }
    }
    set early {}
    foreach candidate $near {
      if {[lindex $candidate 3] + $sram_buffer_delay <= $mean} {
        lappend early $candidate
      }
    }
    if {[llength $early]} {
      set best [lindex [lsort -real -index 3 $early] end]
    } elseif {[llength $near]} {
      set best [lindex [lsort -real -index 2 $near] 0]
    } else {
      set best [lindex [lsort -real -index 1 $candidates] 0]
    }
    lassign $best net distance - arrival

    # Buffer the pin from the chosen net
    set sram_net [clock_buffer $sram_clock_buffer sram_clock_[[$iterm getInst] getId] $net $pin_x $pin_y]
    $iterm connect $sram_net
    puts [format "clock: %s/clk buffered from %s, %.1f um from the net, %.1f ps against a mean of %.1f ps" \
      [[$iterm getInst] getName] [$net getName] [ord::dbu_to_microns $distance] $arrival $mean]
  }
}

# Clock arrival at the first corner on a net's driver, in the session's unit
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times clk [lindex $::corners 0]]} {
        return [sta::time_sta_ui [dict get $times clk [lindex $::corners 0]]]
      }
    }
  }
  return 1e9
}

# Buffer a clock port right at its pin, so that the long trunk to the tree's
# root is driven by a strong cell and not by the port's driver. Returns the
# name of the buffered net.
proc buffer_clock_port {port_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set name ${port_name}_input
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  $inst setLocation [$box xCenter] [expr {[$box yMax] + 4000}]
  $inst setPlacementStatus PLACED
  return $name
}

# Place one clock buffer driven by a net and return its output net
proc clock_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Mean location of lane clock pins
proc pin_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign [[lindex $entry 0] getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Split the pins in two halves across their wider spread and drive each
# half from a buffer at its centre, down to one buffer at each pin. With
# the lanes in two mirrored rows and their pins in the middle of their
# edges, every branch has the same length and the same loads.
proc branch_lanes {pins input_net name} {
  global lane_branch_buffer lane_pin_buffer
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0 0]
    lassign [$iterm getAvgXY] - x y
    set net [clock_buffer $lane_pin_buffer $name $input_net $x $y]
    $iterm connect $net
    puts "clock: [[$iterm getInst] getName]/clk fed by $name"
    return
  }
  set xs {}
  set ys {}
  foreach entry $pins {
    lassign [[lindex $entry 0] getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach entry $pins x $xs y $ys {
    lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $entry]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  set index 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [pin_centre $part] x y
    if {[llength $part] == 1} {
      branch_lanes $part $input_net ${name}_$index
    } else {
      set net [clock_buffer $lane_branch_buffer ${name}_$index $input_net $x $y]
      branch_lanes $part $net ${name}_$index
    }
    incr index
  }
}

# Feed the lanes' clock pins from a tree of their own, rooted on the clock
# port's net ahead of the register tree. The trunk runs from the port's
# buffer to the pins' centre, and a balanced tree runs from there to a
# strong buffer at each pin, which drives the lane's internal root net.
proc feed_lanes {pins root_net_name} {
  global lane_branch_buffer
  set block [ord::get_db_block]
  if {![llength $pins]} {
    return
  }
  lassign [pin_centre $pins] root_x root_y

  # Repeat the trunk from the clock port's buffer to the root
  set input_net [$block findNet $root_net_name]
  lassign [driver_location $input_net] trunk_x trunk_y
  set trunk_length [expr {abs($root_x - $trunk_x) + abs($root_y - $trunk_y)}]
  set trunk_repeaters [expr {int($trunk_length / 80000)}]
  for {set stage 1} {$stage <= $trunk_repeaters} {incr stage} {
    set fraction [expr {double($stage) / ($trunk_repeaters + 1)}]
    set x [expr {$trunk_x + ($root_x - $trunk_x) * $fraction}]
    set y [expr {$trunk_y + ($root_y - $trunk_y) * $fraction}]
    set input_net [clock_buffer $lane_branch_buffer lane_clock_trunk_$stage $input_net $x $y]
  }

  # Build the root, then the branches
  set root_net [clock_buffer $lane_branch_buffer lane_clock $input_net $root_x $root_y]
  branch_lanes $pins $root_net lane_clock
}

# Insert one buffer on a clock net ahead of some of its loads, placed at
# their centre
proc delay_loads {net loads master_name name} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set output [clock_buffer $master_name $name $net [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# Late clock arrival in ps at the first corner of every top flop and SRAM
# clock pin, by the database net that drives it: {net {iterm ps ...}}
proc sink_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corner [lindex $::corners 0]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "attn_lane" || [string match ICG* $cell]} {
      continue
    }
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list clk $corner rise]
    if {![dict exists $late $key]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend found [$iterm getNet] $iterm [expr {[dict get $late $key] * 1e12}]
  }
  return $found
}

# Give the flop clock pins whose estimated slew at the first corner is over
# a limit a buffer of their own, shared by the pins of their net within the
# delay radius. The tree builder left three row stage registers 100 um from
# their leaf buffer, at 72 ps against the 60 ps limit at TT (signoff-top-13).
proc repair_clock_slew {limit} {
  global clock_delay_buffer clock_delay_radius
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Collect the slow pins by net
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "attn_lane" || [string match fakeram* $cell]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    dict lappend slow [$iterm getNet] [list $iterm $x $y]
    puts [format "clock: %s at %.1f ps on %s" [get_full_name $pin] $slew [[$iterm getNet] getName]]
  }

  # Buffer each group of nearby slow pins
  set count 0
  dict for {net places} $slow {
    foreach group [near_groups $places [ord::microns_to_dbu $clock_delay_radius]] {
      delay_loads $net [lmap entry $group {lindex $entry 0}] $clock_delay_buffer clock_slew_$count
      incr count
    }
  }
  puts "clock: $count buffers for clock pins over $limit ps"
}

# Late clock arrival in ps at the lanes' clock pins
proc lane_pin_arrivals {pins} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corner [lindex $::corners 0]
  set times {}
  foreach entry $pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    lappend times [expr {[dict get $late [list clk $corner rise]] * 1e12}]
  }
  return $times
}

# Lane register window behind its clock pin, in ps at the first corner:
# the late clock arrival of the first and last register, with the derates,
# as the lane's views stage measured them
proc lane_window {} {
  set file $::env(LANE_DIR)/views/attn_lane_[string tolower [lindex $::corners 0]]_clock.txt
  set handle [open $file r]
  set text [read $handle]
  close $handle
  if {[regexp {registers \d+ first ([0-9.]+) last ([0-9.]+)} $text - first last]} {
    return [list $first $last]
  }
  utl::error FLW 21 "no register window in $file"
}

# Percentile of a list of numbers
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Balance the top's flops and SRAMs to the lanes' registers. The lanes'
# registers sit in a window behind their clock pins that the lane's view
# gives. The register tree is first delayed as a whole by a chain at its
# root, then each leaf net whose earliest sink is still before the target
# gets a delay buffer of its own, round by round.
proc balance_to_lanes {lane_pins port_net_name} {
  global clock_skew_goal clock_delay_buffer clock_delay_radius clock_leaf_rounds
  set block [ord::get_db_block]
  lassign [lane_window] window_min window_max
  set pin_times [lane_pin_arrivals $lane_pins]
  set lane_first [expr {[tcl::mathfunc::min {*}$pin_times] + $window_min}]
  set lane_last [expr {[tcl::mathfunc::max {*}$pin_times] + $window_max}]
  set target [expr {$lane_last - $clock_skew_goal}]
  puts [format "clock: lane pins %.1f to %.1f ps, lane registers %.1f to %.1f ps, top target from %.1f ps" \
    [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $lane_first $lane_last $target]

  # Collect the register tree's loads on the port net
  set port_net [$block findNet $port_net_name]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match lane_clock* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $loads 0] getAvgXY] - root_x root_y

  # Delay the whole register tree while its tenth percentile is before the
  # target and its 99th percentile stays within the lanes' registers
  set chain_net $port_net
  set step 30.0
  set previous ""
  for {set index 0} {$index < 40} {incr index} {
    set times {}
    dict for {net entries} [sink_arrivals] {
      foreach {iterm time} $entries {
        lappend times $time
      }
    }
    set early [percentile $times 0.1]
    set late [percentile $times 0.99]
    if {$previous ne ""} {
      set step [expr {$early - $previous}]
    }
    set previous $early
    if {$early >= $target || $late + $step > $lane_last} {
      break
    }
    set chain_net [clock_buffer $clock_delay_buffer register_clock_delay_$index $chain_net $root_x $root_y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $chain_net
    }
  }
  puts [format "clock: %d delay buffers ahead of the register tree, percentiles 10 and 99 at %.1f and %.1f ps" $index $early $late]

  # Delay the sinks before the target on each leaf net by one buffer a
  # round, measuring again after each round. Several buffers at once,
  # counted from the earliest sink, overshot the others on the net: the
  # top's last sinks came 72 ps after the lanes' (top-route-13, first try).
  # Clock gates and buffers on the same net stay ahead of the delay.
  for {set round 0} {$round < $clock_leaf_rounds} {incr round} {
    set delayed 0
    dict for {net entries} [sink_arrivals] {
      set early {}
      set early_srams {}
      foreach {iterm time} $entries {
        if {$time >= $target} {
          continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend early_srams $iterm
        } else {
          lappend early $iterm
        }
      }
      if {![llength $early] && ![llength $early_srams]} {
        continue
      }

      # Give each group of nearby early flops a delay buffer of its own.
      # One buffer at the centre of a leaf's early flops drove a flop 97 um
      # away, and 40 clock pins broke the 60 ps slew limit at TT
      # (signoff-top-7).
      set places {}
      foreach iterm $early {
        lassign [$iterm getAvgXY] - x y
        lappend places [list $iterm $x $y]
      }
      set index 0
      foreach group [near_groups $places [ord::microns_to_dbu $clock_delay_radius]] {
        delay_loads $net [lmap entry $group {lindex $entry 0}] $clock_delay_buffer leaf_clock_delay_${round}_${delayed}_$index
        incr index
      }

      # Give each SRAM a delay buffer at its own pin. Sharing one with the
      # flops of its leaf, a buffer drove an SRAM pin up to 55 um away and
      # clocked it 45 ps after the lanes' last register.
      foreach iterm $early_srams {
        delay_loads $net [list $iterm] $clock_delay_buffer leaf_clock_delay_${round}_${delayed}_sram_[[$iterm getInst] getId]
      }
      incr delayed
    }
    puts "clock: round $round delayed $delayed leaf nets"
    if {!$delayed} {
      break
    }
  }

  # Report the result against the lanes
  set times {}
  dict for {net entries} [sink_arrivals] {
    foreach {iterm time} $entries {
      lappend times $time
    }
  }
  set pin_times [lane_pin_arrivals $lane_pins]
  set first [tcl::mathfunc::min [tcl::mathfunc::min {*}$times] [expr {[tcl::mathfunc::min {*}$pin_times] + $window_min}]]
  set last [tcl::mathfunc::max [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$pin_times] + $window_max}]]
  puts [format "clock: top sinks %.1f to %.1f ps, lane registers %.1f to %.1f ps, flat estimate %.1f to %.1f ps (%.1f ps skew)" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::min {*}$pin_times] + $window_min}] [expr {[tcl::mathfunc::max {*}$pin_times] + $window_max}] \
    $first $last [expr {$last - $first}]]
}

# Hang the SRAMs on the register tree, buffer the clock port, feed the lanes
# ahead of the register tree, balance the top's sinks to the lanes and
# mend slow clock pins. The balancing's delay buffers split many slow
# leaves, so the slew repair comes after it.
proc build_top_clock_feeds {macro_pins} {
  global sram_leaf_reach clock_sink_slew
  hang_srams_on_leaves [dict get $macro_pins sram] $sram_leaf_reach
  set clock_net [buffer_clock_port clk]
  feed_lanes [dict get $macro_pins lane] $clock_net
  balance_to_lanes [dict get $macro_pins lane] $clock_net
  repair_clock_slew $clock_sink_slew
  global_connect
}
