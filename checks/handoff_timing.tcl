# Port timing of a level's netlist, as a timing model states it
#
# Run in sta with LEVEL, NETLIST, SPEF, SDC, LIBERTY (a list of files) and
# OUTPUT set. The script measures each port the way write_timing_model does,
# on the final netlist with the extraction, and writes one line a value:
#   setup PORT CLOCK RF PS, hold PORT CLOCK RF PS, output PORT CLOCK RF PS
# Setup is the latest data arrival less the capture clock's latency plus the
# register's setup time, hold the capture latency less the earliest arrival
# plus the hold time, output the latest arrival after the clock edge. Like
# the model, it drops port delays, loads, drivers and derates, and keeps the
# clocks, case analysis and exceptions.
set level $::env(LEVEL)

# Read the cells and the netlist with its extraction
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Read the functional constraints without port delays, loads and drivers
set ::clock_tree_built 1
set ::writing_views 1
set skipped {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $skipped {
  rename ::$command ::handoff_$command
  proc ::$command {args} {}
}
read_sdc $::env(SDC)
foreach command $skipped {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
unset_timing_derate
set_propagated_clock [all_clocks]

# Find the clock ports, which have no arcs of their own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set output [open $::env(OUTPUT) w]

# Measure clock to output before any input has an arrival. Reading a pin's
# arrival brings the arrivals up to date for the path iterator.
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set latest {}
    set iterator [$vertex path_iterator $rf max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set clock [lindex [$path tag] 3]
      if {$clock eq "" || [get_clocks -quiet $clock] eq ""} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
    $iterator finish
    dict for {clock arrival} $latest {
      puts $output [format "output %s %s %s %.3f" $name $clock $rf $arrival]
    }
  }
}

# Launch each input from the unclocked default arrival, as the model does.
# The outputs get no check, since a path that ends there without an output
# delay has no clock and would only take a place among the worst paths.
sta::set_use_default_arrival_clock 1
set_false_path -to [all_outputs]
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set_input_delay 0 $port
}

# Measure setup and hold from each input at each edge
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach rf {rise fall} {
    foreach {check side} {setup max hold min} {
      set worst {}
      set ends [find_timing_paths -${rf}_from $port -path_delay $side \
        -group_path_count 4 -endpoint_path_count 1]
      foreach end $ends {
        set clock [$end target_clk]
        if {$clock eq "NULL" || $clock eq ""} {
          continue
        }
        set clock [get_name $clock]
        if {[get_clocks -quiet $clock] eq ""} {
          continue
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts $output [format "%s %s %s %s %.3f" $check $name $clock $rf $value]
      }
    }
  }
}
close $output
puts "handoff_timing: done"
