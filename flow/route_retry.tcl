# Detailed routing of a repaired level, with retries
#
# The repair stages route a database whose other nets keep their wires.
# Two things stop such a run: a pin without an access point (DRT-1231),
# where old wires of untouched nets block the pin, and a few shorts that
# the router's later iterations leave where new cells sit among old wires.
# For the first, the wires of every net on the cells around the stopped
# pin are removed. For the second, the wires of every net named at a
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

# Remove the wires of every net on the cells within a window around a
# pin's cell, the window reaching the given distances beyond the cell
proc remove_wires_around {pin_name reach_x reach_y} {
  set block [ord::get_db_block]
  set split [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "route_retry: no cell for pin $pin_name"
  }
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {[$box xMin] - round($reach_x * $dbu)}]
  set right [expr {[$box xMax] + round($reach_x * $dbu)}]
  set bottom [expr {[$box yMin] - round($reach_y * $dbu)}]
  set top [expr {[$box yMax] + round($reach_y * $dbu)}]
  set removed 0
  set cells 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $left || [$other xMin] > $right || [$other yMax] < $bottom || [$other yMin] > $top} {
      continue
    }
    incr cells
    foreach other_iterm [$inst getITerms] {
      incr removed [remove_net_wire [$other_iterm getNet]]
    }
  }
  return [list $cells $removed]
}

# Route, then mend what stopped or remained. A round that stops at a pin
# without an access point removes the wires of every net on the cells
# within 3 um of the pin's cell, 6 um if it stops there again, and so on,
# at most 16 times. Removing only the wires on the pin's own cell, clean-1's
# first repair round stopped at a new pin in each of three rounds. Removing
# every wire and routing the whole top again, from the kept guides or from
# a new global route, left 492 to 2,440 shorts that no retry cleared
# (clean-3, density-trial-1, density-trial-2), where the detailed route
# before the repair was clean. A round that ends with violations removes
# the wires of the nets at the markers, at most eight times.
proc route_with_retry {drc_report log_file {iterations 64}} {
  set stops 0
  set retries 0
  set pin_stops [dict create]
  while {1} {
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -or_seed 1 -verbose 1} message]} {
      set pin [inaccessible_pin $log_file]
      if {$pin eq ""} {
        error "route_retry: detailed routing failed: $message"
      }
      incr stops
      if {$stops > 16} {
        error "route_retry: stopped at a pin without an access point 16 times, last at $pin"
      }
      dict incr pin_stops $pin
      set reach [expr {3.0 * [dict get $pin_stops $pin]}]
      lassign [remove_wires_around $pin $reach $reach] cells removed
      puts "route_retry: stop $stops at $pin, wires removed from $removed nets on $cells cells around it"
      continue
    }

    # Read the markers that remain
    if {![file exists $drc_report]} {
      error "route_retry: no report $drc_report"
    }
    lassign [marker_nets $drc_report] markers nets
    if {!$markers} {
      puts "route_retry: ended with no violation after $stops stops and $retries retries"
      return
    }
    if {![llength $nets]} {
      error "route_retry: $markers violations in $drc_report name no net"
    }
    incr retries
    if {$retries > 8} {
      error "route_retry: violations remain after eight retries, see $drc_report"
    }
    set removed 0
    foreach net $nets {
      incr removed [remove_net_wire $net]
    }
    puts "route_retry: retry $retries after $markers violations, wires removed from $removed nets"
  }
}
