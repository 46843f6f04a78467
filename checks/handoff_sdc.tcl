# Port slack of a level's netlist under one SDC
#
# Run in sta with LEVEL, NETLIST, SPEF, SDC, LIBERTY (a list of files) and
# OUTPUT set. Writes one line a port: PORT SETUP_SLACK HOLD_SLACK, in ps, so
# that the block's own SDC and its standalone copy can be compared. The
# first line gives the number of path delays left out.
set level $::env(LEVEL)

# Read the cells and the netlist with its extraction
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Read the constraints with the tree built, less the path delays that
# ignore clock latency. Those count without the reference register's arrival
# that the block's SDC takes as latency and the standalone SDC holds in its
# port delays, so the two differ there by design.
set ::clock_tree_built 1
set ::skipped_path_delays 0
rename ::set_max_delay ::handoff_set_max_delay
proc ::set_max_delay {args} {
  if {"-ignore_clock_latency" in $args} {
    incr ::skipped_path_delays
    return
  }
  uplevel 1 [list ::handoff_set_max_delay {*}$args]
}
read_sdc $::env(SDC)
rename ::set_max_delay {}
rename ::handoff_set_max_delay ::set_max_delay
puts "handoff_sdc: $::skipped_path_delays path delays that ignore clock latency left out"

# Write the worst slack through each port
set output [open $::env(OUTPUT) w]
puts $output "skipped_path_delays $::skipped_path_delays"
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  puts $output [format "%s %s %s" [get_full_name $port] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $output
puts "handoff_sdc: done"
