# Detailed routing of a repaired level, with retries
#
# The repair stages route a database whose other nets keep their wires.
# Two things stop such a run: a pin without an access point (DRT-1231),
# where old wires of untouched nets block the pin, and a few shorts that
# the router's later iterations leave where new cells sit among old wires.
# For the first, every wire is removed and the level is routed again from
# a new global route. For the second, the wires of every net named at a
# marker are removed. Each case routes again.

# A net's pins with their cells' masters and places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Remove the wire of a data or clock net, if it has one
proc remove_net_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Last pin named by DRT-1231 in a log, or an empty string
proc inaccessible_pin {log_file} {
  set pin ""
  if {[file exists $log_file]} {
    set handle [open $log_file r]
    set text [read $handle]
    close $handle
    foreach {- found} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set pin $found
    }
  }
  return $pin
}

# Markers of a router's report, each opened by "violation type:", and the
# nets that they name after "srcs:", as net:NAME or as NAME
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line - sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $handle
  return [list $markers $nets]
}

# Remove the wires of every signal and clock net, keeping their guides
proc remove_all_wires {block} {
  set removed 0
  foreach net [$block getNets] {
    incr removed [remove_net_wire $net]
  }
  return $removed
}

# Route, then mend what stopped or remained, at most eight rounds. A round
# that stops at a pin without an access point removes every wire and
# routes the level globally again, and the next round routes it in detail
# from the new guides. Removing only the wires on the stopped pin's cell,
# clean-1's first repair round stopped at a new pin in each of its first
# three rounds, eight minutes each. Keeping the old guides, whose changed
# nets the incremental router had fitted around the old routes, the whole
# top came out with 492 to 2,440 shorts that no retry cleared (clean-3,
# density-trial-1), where the detailed route before the repair was clean.
proc route_with_retry {drc_report log_file {iterations 64}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 8} {incr round} {
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -or_seed 1 -verbose 1} message]} {
      set pin [inaccessible_pin $log_file]
      if {$pin eq ""} {
        error "route_retry: detailed routing failed: $message"
      }
      set removed [remove_all_wires $block]
      puts "route_retry: round $round stopped at $pin, wires removed from all $removed nets"
      global_route -congestion_iterations 100 -verbose
      puts "route_retry: round $round routed the level globally again"
      continue
    }

    # Read the markers that remain
    if {![file exists $drc_report]} {
      error "route_retry: no report $drc_report"
    }
    lassign [marker_nets $drc_report] markers nets
    if {!$markers} {
      puts "route_retry: round $round ended with no violation"
      return
    }
    if {![llength $nets]} {
      error "route_retry: $markers violations in $drc_report name no net"
    }
    set removed 0
    foreach net $nets {
      incr removed [remove_net_wire $net]
    }
    puts "route_retry: round $round left $markers violations, wires removed from $removed nets"
  }
  error "route_retry: violations remain after eight rounds, see $drc_report"
}
