# Flow constraints: the level's functional SDC, read with a record of names that match nothing

set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::flow_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc flow/sdc/$level.func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::flow_$command ::$command
}
foreach name $unmatched {
  puts "constraints: $name matches nothing"
}

# Free the scan enable in the flow, so that repair buffers its fanout and
# later hold repair sees the shift paths. Sign-off holds it by case analysis.
# It arrives at the clock edge, so its tree may take the whole period.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# Estimate wires with the platform's layer values
source $platform/setRC.tcl
