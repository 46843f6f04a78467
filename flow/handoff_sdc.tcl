# Standalone constraints of one level, mode and corner for integration
#
# Runs in sta on sign-off's netlist and extraction of this corner, as sign-off
# times the block. In openroad, the mean clock arrival of the block's SDC
# leaves out the SRAMs and the lanes, and in sta it counts them, so a copy
# written in openroad took another reference register (2.26 ps off at SS in
# shift mode, handoff-13).
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

# Read the corner's cells, the netlist and its extraction
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Turn a port delay that counts from a register's clock pin into one that
# counts from the clock edge at the clock port. The block's SDC measures its
# budgets from the mean register arrival, so an input delay grows by that
# register's arrival at this corner and an output delay shrinks by it, the
# late arrival for -max and the early one for -min, as sta takes them.
proc resolve_reference {command args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index < 0} {
    return [uplevel 1 [list ::handoff_$command {*}$args]]
  }
  set pin [lindex $args [expr {$index + 1}]]
  set args [lreplace $args $index [expr {$index + 1}]]
  if {"-max" in $args && "-min" ni $args} {
    set side max
  } elseif {"-min" in $args && "-max" ni $args} {
    set side min
  } else {
    error "handoff: $command with a reference pin needs one of -max and -min"
  }
  set delay [lindex $args end-1]
  if {![string is double -strict $delay]} {
    error "handoff: $command delay '$delay' is not a number"
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "handoff: no $side arrival at reference pin [get_full_name $pin]"
  }
  set args [lreplace $args end-1 end-1 [format %.3f [expr {$delay + $sign * $arrival}]]]
  return [uplevel 1 [list ::handoff_$command {*}$args]]
}

# Read the mode's constraints with the tree built and the delays resolved
set ::clock_tree_built 1
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff_$command
  proc ::$command {args} "resolve_reference $command {*}\$args"
}
read_sdc flow/sdc/$level.$mode.sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::handoff_$command ::$command
}

# Write the constraints with every name and value resolved
write_sdc -no_timestamp -digits 3 $output.body

# Refuse a pin or a variable that the integrator could not resolve
set handle [open $output.body r]
set body [read $handle]
close $handle
file delete $output.body
foreach pattern {-reference_pin get_pins get_cells get_nets {\$} {\msource\M}} {
  if {[regexp -line -- $pattern $body line]} {
    error "handoff: the standalone SDC still holds '$line'"
  }
}

# Write a header for the integrator
set handle [open $output w]
puts $handle "# $level constraints, mode $mode, corner $corner, for integration"
puts $handle "#"
puts $handle "# Written from the block's mode $mode SDC on the final netlist and its"
puts $handle "# extraction at corner $corner, in sta as sign-off times the block. The"
puts $handle "# block's port budgets count from the mean arrival of"
puts $handle "# its registers' clock. Here each port delay counts from the clock edge"
puts $handle "# at the clock port instead, so an input delay is the budget plus that"
puts $handle "# arrival at corner $corner, and an output delay the budget less it."
puts $handle "# A path under set_max_delay -ignore_clock_latency (a reset into a"
puts $handle "# handshake output, a clock crossing) takes no clock latency, so there the"
puts $handle "# block's SDC drops that arrival and this one keeps it in the port delay."
puts -nonewline $handle $body
close $handle
