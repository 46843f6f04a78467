# Clock balancing on the routed top
#
# The tree stage balances the top's flops and SRAMs to the lanes' registers
# on placement estimates, and routed, the top's sinks came up to 41 ps before and
# 27 ps after their estimates (top-route-14 at detailed route: 497.8 to
# 615.3 ps flat at SS against a clock stage estimate of 538.8 to 588.7 ps).
# Here the same balancing runs on the routed clock, read from the
# extraction: a sink before the window gets a delay buffer, and a delay
# buffer whose sinks all come after the lanes' last register is taken out.
# The repair stage then routes the changed clock nets again.
source flow/top_clock.tcl

# Late clock arrival in ps at the first corner of each top flop and SRAM
# clock pin, from the parasitics as they are: {net {iterm ps ...}}
proc routed_sink_arrivals {} {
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

# Late clock arrival in ps at each lane's clock pin
proc routed_lane_arrivals {} {
  sta::worst_slack_cmd max
  set corner [lindex $::corners 0]
  set times {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "attn_lane"} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/clk]
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    lappend times [expr {[dict get $late [list clk $corner rise]] * 1e12}]
  }
  return $times
}

# Times of all sinks in a {net {iterm ps ...}} dictionary
proc sink_times {arrivals} {
  set times {}
  dict for {net entries} $arrivals {
    foreach {iterm time} $entries {
      lappend times $time
    }
  }
  return $times
}

# A buffer name not yet taken, with a count appended where an earlier
# repair stage took it, with its output net of the same name
proc free_name {name} {
  set block [ord::get_db_block]
  set free $name
  for {set copy 1} {[$block findNet $free] ne "NULL" || [$block findInst ${free}_buffer] ne "NULL"} {incr copy} {
    set free ${name}_$copy
  }
  return $free
}

# Read the extraction again after the clock changed, with the placement
# estimate first for the new nets
proc read_routed_parasitics {spef} {
  estimate_parasitics -placement
  foreach name $::corners {
    read_spef -corner $name $spef
  }
}

# Balance the top's sinks to the lanes' registers on the routed clock.
# Returns the names of the delay buffers added and removed.
proc balance_routed_clock {spef} {
  global clock_delay_buffer clock_delay_radius routed_skew_goal routed_clock_rounds
  set block [ord::get_db_block]
  set changed {}
  lassign [lane_window] window_min window_max
  for {set round 0} {$round < $routed_clock_rounds} {incr round} {
    set pin_times [routed_lane_arrivals]
    set lane_first [expr {[tcl::mathfunc::min {*}$pin_times] + $window_min}]
    set lane_last [expr {[tcl::mathfunc::max {*}$pin_times] + $window_max}]
    set early_limit [expr {$lane_last - $routed_skew_goal}]
    set arrivals [routed_sink_arrivals]
    set times [sink_times $arrivals]
    puts [format "clock: routed round %d, lane registers %.1f to %.1f ps, top sinks %.1f to %.1f ps" \
      $round $lane_first $lane_last [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

    # Take out a delay buffer whose sinks all come after the lanes' last
    # register and stay after the early limit without it
    set removed 0
    set removed_nets {}
    dict for {net entries} $arrivals {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match *clock_delay* [$buffer getName]]} {
        continue
      }
      set input_net [[$buffer findITerm A] getNet]
      set buffer_delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      set buffer_delay [expr {$buffer_delay * 1e12}]
      set late 1
      set loads [$net getITerms]
      set sinks {}
      foreach {iterm time} $entries {
        lappend sinks $iterm
        if {$time <= $lane_last || $time - $buffer_delay < $early_limit} {
          set late 0
        }
      }
      if {!$late || [llength $sinks] != [llength $loads] - 1} {
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input_net
      }
      lappend changed "-[$buffer getName]"
      lappend removed_nets $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }

    # Give each group of nearby sinks before the early limit a delay buffer
    set added 0
    dict for {net entries} $arrivals {
      if {$net in $removed_nets} {
        continue
      }
      set places {}
      foreach {iterm time} $entries {
        if {$time >= $early_limit} {
          continue
        }
        lassign [$iterm getAvgXY] - x y
        lappend places [list $iterm $x $y]
      }
      set index 0
      foreach group [near_groups $places [ord::microns_to_dbu $clock_delay_radius]] {
        set name [free_name routed_clock_delay_${round}_${added}_$index]
        delay_loads $net [lmap entry $group {lindex $entry 0}] $clock_delay_buffer $name
        lappend changed "+${name}_buffer"
        incr index
      }
      if {$index} {
        incr added
      }
    }
    puts "clock: routed round $round removed $removed delay buffers and delayed $added leaf nets"
    if {!$removed && !$added} {
      break
    }
    read_routed_parasitics $spef
  }

  # Report the result against the lanes
  set pin_times [routed_lane_arrivals]
  set times [sink_times [routed_sink_arrivals]]
  puts [format "clock: routed result, lane registers %.1f to %.1f ps, top sinks %.1f to %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$pin_times] + $window_min}] [expr {[tcl::mathfunc::max {*}$pin_times] + $window_max}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $changed
}
