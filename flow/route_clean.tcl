# Route clean-up around violations that the router left
#
# After a small change on the routed top, the router kept 150 violations
# through all its iterations (8_3_eco of top-route-10), in spots where new
# hold buffers abut registers. The wires of the untouched nets there leave
# it no room. This stage removes the wires of every net on the cells around
# each violation and routes those nets again along their stored guides.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set input $::env(CLEAN_INPUT)
set output $::env(CLEAN_OUTPUT)
set markers_file $reports/$::env(CLEAN_MARKERS)
source flow/libraries.tcl
read_db $build/$input.odb
set block [ord::get_db_block]

# Read the violation boxes and the nets that each one names
proc read_markers {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set markers {}
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {srcs:\s+(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names [string map {\\ ""} $name]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1]
    }
  }
  return [list $markers [lsort -unique $names]]
}

# Remove the wires of the named nets and of every signal net on the cells
# within a reach of each box, and return how many
proc clear_around {markers names reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set boxes {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
      [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
  }
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach limits $boxes {
      lassign $limits x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
          lappend nets $net
        }
      }
      break
    }
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {![llength [$net getGuides]]} {
      error "route_clean: net [$net getName] has no stored guide"
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}

# Clear and route until no violation is left, widening the reach each time
set drc_report $reports/route_clean_drc.rpt
foreach reach_um {1.5 3.0 5.0} {
  lassign [read_markers $markers_file] markers names
  if {![llength $markers]} {
    break
  }
  set cleared [clear_around $markers $names $reach_um]
  puts "route_clean: [llength $markers] violations, wires removed from $cleared nets within $reach_um um"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 1 -verbose 1
  set markers_file $drc_report
}
lassign [read_markers $markers_file] markers names
puts "route_clean: [llength $markers] violations left"

write_db $build/$output.odb
