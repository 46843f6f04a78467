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

# Markers of a router's report, each opened by "violation type:", the
# nets that they name after "srcs:", as net:NAME or as NAME, and their
# boxes after "bbox =", in microns
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set boxes {}
  set markers 0
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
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
  if {[llength $boxes] != $markers} {
    error "route_retry: $markers markers but [llength $boxes] boxes in $report"
  }
  return [list $markers $nets $boxes]
}

# Remove the wires of every net on the cells that reach into any of the
# given boxes, each in microns
proc remove_wires_in_boxes {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach box $boxes {
    lappend windows [lmap value $box {expr {round($value * $dbu)}}]
  }
  set removed 0
  set cells 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    set hit 0
    foreach window $windows {
      lassign $window left bottom right top
      if {[$other xMax] >= $left && [$other xMin] <= $right && [$other yMax] >= $bottom && [$other yMin] <= $top} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      incr removed [remove_net_wire [$iterm getNet]]
    }
  }
  return [list $cells $removed]
}

# A box around a pin's cell, the given distance beyond it, in microns
proc box_around_pin {pin_name reach} {
  set block [ord::get_db_block]
  set split [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "route_retry: no cell for pin $pin_name"
  }
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list \
    [expr {[$box xMin] / double($dbu) - $reach}] \
    [expr {[$box yMin] / double($dbu) - $reach}] \
    [expr {[$box xMax] / double($dbu) + $reach}] \
    [expr {[$box yMax] / double($dbu) + $reach}]]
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
# the wires of the nets at the markers and of every net on the cells within
# 1 um of a marker, 2 um on the next retry and so on, at most eight times.
# Removing only the marker nets' wires, clean-6's second round left the
# same 97 markers in each retry.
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
      lassign [remove_wires_in_boxes [list [box_around_pin $pin $reach]]] cells removed
      puts "route_retry: stop $stops at $pin, wires removed from $removed nets on $cells cells around it"
      continue
    }

    # Read the markers that remain
    if {![file exists $drc_report]} {
      error "route_retry: no report $drc_report"
    }
    lassign [marker_nets $drc_report] markers nets boxes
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
    set reach [expr {1.0 * $retries}]
    set windows [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
    }]
    lassign [remove_wires_in_boxes $windows] cells around
    incr removed $around
    puts "route_retry: retry $retries after $markers violations, wires removed from $removed nets, $around of them on $cells cells within $reach um of a marker"
  }
}
