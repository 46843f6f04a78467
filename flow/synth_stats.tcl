# Synthesis cell counts
set build [lindex $argv 0]
set netlist $build/synth.v

# Read cell areas from the Liberty files
set areas {}
foreach lib $::env(SYNTH_LIBS) {
  set handle [open $lib r]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set areas $cell $area
      set cell ""
    }
  }
  close $handle
}

# Count the instances of each module in the netlist
set handle [open $netlist r]
set module ""
set counts {}
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
    set module [string trimleft $name "\\"]
    dict set counts $module {}
  } elseif {$module ne "" && [regexp {^\s+(\\?\S+)\s+(\\?\S+)\s+\($} $line -> type instance]} {
    dict set counts $module [string trimleft $type "\\"] [expr {[dict exists $counts $module [string trimleft $type "\\"]] ? [dict get $counts $module [string trimleft $type "\\"]] + 1 : 1}]
  }
}
close $handle

# Flatten the counts from the level down
proc leaf_counts {counts module} {
  set leaves {}
  dict for {type number} [dict get $counts $module] {
    if {[dict exists $counts $type]} {
      dict for {leaf below} [leaf_counts $counts $type] {
        dict incr leaves $leaf [expr {$number * $below}]
      }
    } else {
      dict incr leaves $type $number
    }
  }
  return $leaves
}
set level [lindex $argv 1]
set leaves [leaf_counts $counts $level]

# Sum cells, flops, gates, area and threshold voltages
set cells 0
set flops 0
set gates 0
set area 0.0
set by_vt {L 0 R 0 SL 0}
set others {}
dict for {type number} $leaves {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> vt]} {
    incr cells $number
    dict incr by_vt $vt $number
    if {[regexp {^(DFF|SDF)} $type]} {
      incr flops $number
    }
    if {[regexp {^ICG} $type]} {
      incr gates $number
    }
    if {[dict exists $areas $type]} {
      set area [expr {$area + $number * [dict get $areas $type]}]
    }
  } else {
    dict set others $type $number
  }
}

# Find the lane width of the build
set width $::env(WIDTH)
if {$width eq ""} {
  set handle [open $::env(RTL_DIR)/attn_params.vh r]
  regexp {define\s+ATTN_LANE_WIDTH\s+(\d+)} [read $handle] -> width
  close $handle
}

# Print the summary
puts "level $level"
puts "width $width"
puts "cells $cells"
puts "flops $flops"
puts "clock_gates $gates"
puts [format "area_um2 %.1f" $area]
foreach {vt label} {L lvt R rvt SL slvt} {
  puts [format "${label}_pct %.1f" [expr {$cells ? 100.0 * [dict get $by_vt $vt] / $cells : 0}]]
}
dict for {type number} $others {
  puts "block $type $number"
}
foreach module [lsort [dict keys $counts]] {
  if {$module eq $level} {
    continue
  }
  set unit_cells 0
  dict for {type number} [leaf_counts $counts $module] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $type]} {
      incr unit_cells $number
    }
  }
  regsub {^\$paramod\\([^\\]+)\\.*$} $module {\1} name
  puts "unit $name $unit_cells"
}
