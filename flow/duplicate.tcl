# Register duplication
#
# The specification limits each register of the lanes and of the top's
# feeders to 24 loads, counted through buffers and inverters as the register
# fanout check counts them. This stage splits the sinks of each register over
# the limit into clusters by placed location and slack, gives each cluster a
# copy of the register at its centroid, and stitches the scan chains again.
# Detailed placement legalizes the copies. A port counts as one load here,
# though the check follows it into the other level.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/scan_chains.tcl
read_db $build/5_1_global.odb
source flow/constraints.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]
file mkdir $reports

# Set the limits. A cluster takes one load less than the limit, because
# stitching gives every scan flop one more: the next shift input or the scan
# output. Sinks under the critical slack stay with the register itself.
# DUPLICATE_LOADS sets another cluster size, which the checks at the end judge
# against the same limit.
set fanout_limit 24
set cluster_loads [expr {[info exists ::env(DUPLICATE_LOADS)] ? $::env(DUPLICATE_LOADS) : $fanout_limit - 1}]
set critical_slack_ps 50.0
set max_passes 4

# Name the unit of a register that the limit covers, or none
proc register_unit {name} {
  set name [string map {\\ {}} $name]
  if {$::level eq "attn_lane"} {
    return [lindex [split $name /] 0]
  }
  if {[regexp {^(u_key_feeder|u_value_feeder|lane_reset_root|lane_reset_leaf|context_branch|scale_branch)} $name -> unit]} {
    return $unit
  }
  return ""
}

# List the registers that the limit covers: sequential cells, clock gates aside
proc covered_registers {} {
  set registers {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[register_unit [$inst getName]] ne ""} {
      lappend registers $inst
    }
  }
  return $registers
}

# Count the sink pins behind a driver through buffers and inverters, the way
# the register fanout check counts them
proc sink_count {iterm} {
  set count 0
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    incr count [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

# Sum the loads of a register over its outputs
proc register_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr loads [sink_count $iterm]
    }
  }
  return $loads
}

# Tell a port buffer, which drives an output port and stays in front of it
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Follow a driver through buffers and inverters to its sinks, each as
# {pin parity kind weight}. The kind is "scan" for a shift input or a
# chain's output driver, which stitching rewires, and "data" otherwise. A
# port buffer is a sink that weighs the ports behind it.
proc fanout_sinks {iterm} {
  set sinks {}
  set queue [list [list [$iterm getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list $bterm $parity data 1]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match scan_out_driver_* [$inst getName]] || ([string match SDFH* $master] && [[$load getMTerm] getName] eq "SI")} {
        lappend sinks [list $load $parity scan 1]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [port_buffer $inst]} {
        lappend sinks [list $load $parity data [sink_count [$inst findITerm Y]]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
          }
        }
      } else {
        lappend sinks [list $load $parity data 1]
      }
    }
  }
  return $sinks
}

# Trace a sink back through buffers and inverters to the register that
# drives it: {register parity}
proc sink_driver {pin} {
  set parity 0
  set net [$pin getNet]
  for {set hops 0} {$hops < 100 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $parity]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [$driver getName] $parity]
    }
    set parity [expr {$parity ^ [string match INV* $master]}]
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $parity]
}

# Name the register that a copy was made from
proc base_name {name} {
  regsub {_dup[0-9]+$} $name {} base
  return $base
}

# Find a pin's location
proc pin_location {pin} {
  if {[string match *dbBTerm* $pin]} {
    lassign [$pin getFirstPinLocation] found x y
  } else {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
  }
  return [list $x $y]
}

# Read the worst setup slack at a pin in ps, or a large value where it has none
proc pin_slack {pin} {
  if {[string match *dbBTerm* $pin]} {
    set found [get_ports -quiet [$pin getName]]
  } else {
    set mterm [string map {[ \\[ ] \\]} [[$pin getMTerm] getName]]
    set found [get_pins -quiet "[[$pin getInst] getName]/$mterm"]
  }
  if {![llength $found]} {
    return 1e9
  }
  set slack [get_property $found slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Split sinks into parts by location, halving along the wider side
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 2 : 3}] $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_parts / $parts))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Sum the weights of a cluster
proc cluster_weight {cluster} {
  set weight 0
  foreach sink $cluster {
    incr weight [lindex $sink 5]
  }
  return $weight
}

# Make an instance or net name that is not taken yet
proc free_name {kind name} {
  set finder [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  if {[$::block $finder $name] eq "NULL"} {
    return $name
  }
  for {set index 1} {[$::block $finder ${name}_$index] ne "NULL"} {incr index} {}
  return ${name}_$index
}

# Connect one cluster's sinks to a driver's output net, through a new
# inverter for the sinks of odd parity
proc drive_cluster {net cluster name inverter_master} {
  set inverted {}
  foreach sink $cluster {
    set pin [lindex $sink 0]
    if {[lindex $sink 1]} {
      lappend inverted $pin
      continue
    }
    $pin disconnect
    $pin connect $net
  }
  if {![llength $inverted]} {
    return 0
  }
  set inverter [odb::dbInst_create $::block $inverter_master [free_name inst ${name}_inv]]
  set inverted_net [odb::dbNet_create $::block [free_name net [$net getName]_inv]]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted_net
  foreach pin $inverted {
    $pin disconnect
    $pin connect $inverted_net
  }
  set x 0
  set y 0
  foreach pin $inverted {
    lassign [pin_location $pin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  place_near $inverter [expr {$x / [llength $inverted]}] [expr {$y / [llength $inverted]}]
  return 1
}

# Put a cell's centre at a point inside the core
proc place_near {inst x y} {
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Summarize the loads by unit: {unit {over largest}}
proc unit_summary {registers} {
  set summary [dict create]
  foreach inst $registers {
    set unit [register_unit [$inst getName]]
    set loads [register_loads $inst]
    if {![dict exists $summary $unit]} {
      dict set summary $unit [list 0 0]
    }
    lassign [dict get $summary $unit] over largest
    if {$loads > $::fanout_limit} {
      incr over
    }
    dict set summary $unit [list $over [expr {max($largest, $loads)}]]
  }
  return $summary
}

# Count cells and their area, taps and fillers aside
proc cell_totals {} {
  set cells 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

# Measure before any change
set before [unit_summary [covered_registers]]
lassign [cell_totals] cells_before area_before
estimate_parasitics -placement
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Duplicate in passes. A copy shares its register's data input, so copies
# add loads to the register in front, which a later pass splits in turn.
set copies 0
set inverters 0
set passes 0
set expected [dict create]
set hazards [dict create feedback {} gated {} ports {} outputs {}]
for {set pass 1} {$pass <= $max_passes} {incr pass} {

  # Find the registers whose data sinks exceed a cluster
  if {$pass > 1} {
    estimate_parasitics -placement
  }
  set work {}
  foreach inst [covered_registers] {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      if {[register_loads $inst] > $fanout_limit} {
        dict lappend hazards outputs [$inst getName]
      }
      continue
    }
    set sinks [fanout_sinks [lindex $outputs 0]]
    set weight 0
    foreach sink $sinks {
      if {[lindex $sink 2] eq "data"} {
        incr weight [lindex $sink 3]
      }
    }
    if {$weight > $cluster_loads} {
      lappend work [list $inst [lindex $outputs 0] $sinks]
    }
  }
  puts "duplicate: pass $pass, [llength $work] registers over $cluster_loads data loads"
  if {![llength $work]} {
    break
  }
  incr passes

  # Read each data sink's place and slack before any change: {pin parity x y slack weight}
  set plans {}
  foreach item $work {
    lassign $item inst output sinks
    set data {}
    foreach sink $sinks {
      lassign $sink pin parity kind sink_weight
      if {$kind ne "data"} {
        continue
      }
      lassign [pin_location $pin] x y
      lappend data [list $pin $parity $x $y [pin_slack $pin] $sink_weight]
      dict set expected $pin [list [base_name [$inst getName]] $parity]
    }
    lappend plans [list $inst $output $data]
  }

  foreach plan $plans {
    lassign $plan inst output data
    set name [$inst getName]
    set master [$inst getMaster]
    set inverter_master [$db findMaster [regsub {^.*_ASAP7_75t_} [$master getName] {INVx3_ASAP7_75t_}]]
    lassign [$inst getLocation] home_x home_y

    # Note the hazards: a clock gate in front, a sink that feeds the
    # register's own data input, a sink outside the level
    set d_net [expr {[$inst findITerm D] eq "NULL" ? "NULL" : [[$inst findITerm D] getNet]}]
    set clock_driver [lindex [sink_driver [$inst findITerm CLK]] 0]
    if {$clock_driver ne "" && [string match ICG* [[[$block findInst $clock_driver] getMaster] getName]]} {
      dict lappend hazards gated $name
    }
    foreach sink $data {
      set pin [lindex $sink 0]
      if {[string match *dbBTerm* $pin] || [port_buffer [$pin getInst]]} {
        dict lappend hazards ports $name
        break
      }
    }
    foreach sink $data {
      set pin [lindex $sink 0]
      if {[string match *dbBTerm* $pin] || $d_net eq "NULL"} {
        continue
      }
      set output_nets {}
      foreach iterm [[$pin getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend output_nets [$iterm getNet]
        }
      }
      if {[$pin getNet] eq $d_net || $d_net in $output_nets} {
        dict lappend hazards feedback $name
        break
      }
    }

    # Give the register its worst sinks below the critical slack, then
    # fill its cluster with the sinks nearest to it
    set home {}
    set weight 0
    foreach sink [lsort -real -index 4 $data] {
      if {[lindex $sink 4] >= $critical_slack_ps || $weight + [lindex $sink 5] > $cluster_loads} {
        break
      }
      lappend home $sink
      incr weight [lindex $sink 5]
    }
    set keyed {}
    foreach sink $data {
      if {$sink ni $home} {
        lappend keyed [list [expr {abs([lindex $sink 2] - $home_x) + abs([lindex $sink 3] - $home_y)}] $sink]
      }
    }
    set rest {}
    foreach item [lsort -integer -index 0 $keyed] {
      set sink [lindex $item 1]
      if {$weight + [lindex $sink 5] <= $cluster_loads} {
        lappend home $sink
        incr weight [lindex $sink 5]
      } else {
        lappend rest $sink
      }
    }

    # Split the other sinks by location, more parts until each fits
    set parts [expr {int(ceil(double([cluster_weight $rest]) / $cluster_loads))}]
    while {1} {
      set clusters {}
      if {[llength $rest]} {
        set clusters [split_sinks $rest $parts]
      }
      set fits 1
      foreach cluster $clusters {
        if {[cluster_weight $cluster] > $cluster_loads} {
          set fits 0
        }
      }
      if {$fits} {
        break
      }
      incr parts
    }

    # Keep the home cluster on the register
    set net [$output getNet]
    set inverters [expr {$inverters + [drive_cluster $net $home $name $inverter_master]}]

    # Give each other cluster a copy at its centroid, with the data, clock
    # and scan enable nets of the register. Stitching connects its shift input.
    set base [base_name $name]
    set index 1
    foreach cluster $clusters {
      while {[$block findInst ${base}_dup$index] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block $master ${base}_dup$index]
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin_name ne "SI" && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin_name] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block [free_name net [$net getName]_dup$index]]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      set x 0
      set y 0
      foreach sink $cluster {
        incr x [lindex $sink 2]
        incr y [lindex $sink 3]
      }
      place_near $copy [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      set inverters [expr {$inverters + [drive_cluster $copy_net $cluster ${base}_dup$index $inverter_master]}]
      incr copies
    }
  }

  # Remove the old buffers and inverters left without loads
  remove_dangling
}

# Stitch the scan chains again with the copies, by location
set lengths [stitch_chains $scan_plan]
dict for {port length} $lengths {
  puts "scan: chain $port holds $length flops"
}
global_connect

# Remove nets left without pins
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "duplicate: removed $empty empty nets"

# Check every covered register against the limit
set registers [covered_registers]
set after [unit_summary $registers]
set faults {}
foreach inst $registers {
  set loads [register_loads $inst]
  if {$loads > $fanout_limit} {
    lappend faults "[$inst getName] drives $loads loads"
  }
}

# Check that each sink is driven by its register or a copy, with its polarity
dict for {pin record} $expected {
  lassign $record register parity
  lassign [sink_driver $pin] driver driver_parity
  if {[base_name $driver] ne $register || $driver_parity != $parity} {
    lappend faults "sink of $register with parity $parity is driven by '$driver' with parity $driver_parity"
  }
}

# Check that each copy has its register's inputs, the shift input aside
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {_dup[0-9]+$} $name]} {
    continue
  }
  set original [$block findInst [base_name $name]]
  if {$original eq "NULL"} {
    lappend faults "copy $name has no register [base_name $name]"
    continue
  }
  foreach iterm [$original getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ne "SI" && [[$inst findITerm $pin_name] getNet] ne [$iterm getNet]} {
      lappend faults "copy $name pin $pin_name differs from its register"
    }
  }
}

# Report before and after by unit
lassign [cell_totals] cells_after area_after
estimate_parasitics -placement
set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set handle [open $reports/duplicate.txt w]
puts $handle "level $level"
puts $handle "limit $fanout_limit loads, clusters of at most $cluster_loads data loads, critical slack below $critical_slack_ps ps"
puts $handle "slack: worst setup slack at $corner on placement estimates, before repair"
puts $handle [format "%-24s %12s %14s %12s %14s" unit over_before largest_before over_after largest_after]
dict for {unit figures} $before {
  lassign $figures over_before largest_before
  lassign [dict get $after $unit] over_after largest_after
  puts $handle [format "%-24s %12d %14d %12d %14d" $unit $over_before $largest_before $over_after $largest_after]
}
set over_before 0
set over_after 0
dict for {unit figures} $before {
  incr over_before [lindex $figures 0]
}
dict for {unit figures} $after {
  incr over_after [lindex $figures 0]
}
puts $handle "registers_over_before $over_before"
puts $handle "registers_over_after $over_after"
puts $handle "passes $passes"
puts $handle "copies $copies"
puts $handle "inverters_added $inverters"
puts $handle "cells_before $cells_before"
puts $handle "cells_after $cells_after"
puts $handle [format "cell_area_um2_before %.1f" $area_before]
puts $handle [format "cell_area_um2_after %.1f" $area_after]
puts $handle [format "wns_ps_before %.1f" $wns_before]
puts $handle [format "wns_ps_after %.1f" $wns_after]
puts $handle "sinks_checked [dict size $expected]"
dict for {kind names} $hazards {
  set names [lsort -unique $names]
  puts $handle "hazard_$kind [llength $names] [lrange [lmap name $names {string map {\\ {}} $name}] 0 9]"
}
puts $handle "seconds [expr {[clock seconds] - $start}]"
puts $handle "faults [llength $faults]"
foreach fault [lrange $faults 0 49] {
  puts $handle "  $fault"
}
close $handle
puts [exec cat $reports/duplicate.txt]

# Stop on any fault, before the database is written
if {[llength $faults]} {
  utl::error FLW 20 "duplicate: [llength $faults] faults, see $reports/duplicate.txt"
}
write_db $build/5_1_duplicate.odb
