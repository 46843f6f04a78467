# Utilization of both levels as the plan defines it
#
# Run: openroad -exit -no_init -no_splash -threads 4 checks/utilization.tcl
# Inputs: LANE_PLACED_ODB, TOP_PLACED_ODB (the placed databases, judged) and
# LANE_ODB, TOP_ODB (the sign-off databases, reported beside them)
# Limits: the specification's targets LANE_UTILIZATION (58) and
# TOP_UTILIZATION (53) in percent, each within UTILIZATION_TOLERANCE points (1)
#
# The specification measures utilization on the placed design, with the scan
# flops and clock gates in and before the clock tree and hold buffers. The
# routed figure is printed as information.

source [file dirname [info script]]/common.tcl
set check utilization

# Read inputs and limits
set lane_placed_odb [require_file $check [setting LANE_PLACED_ODB $::repo/build/attn_lane/5_2_place.odb]]
set top_placed_odb [require_file $check [setting TOP_PLACED_ODB $::repo/build/attn_top/5_2_place.odb]]
set lane_odb [require_file $check [setting LANE_ODB $::repo/build/attn_lane/final.odb]]
set top_odb [require_file $check [setting TOP_ODB $::repo/build/attn_top/final.odb]]
set tolerance [setting UTILIZATION_TOLERANCE 1.0]
set lane_target [setting LANE_UTILIZATION 58.0]
set top_target [setting TOP_UTILIZATION 53.0]

# Read one database of its own
proc load_block {check path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    give_up $check "$path did not read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up $check "$path holds no block"
  }
  return [list $db [$chip getBlock]]
}

# Area of a box in square microns
proc box_area {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) / $dbu * double([$box yMax] - [$box yMin]) / $dbu}]
}

# Sum the areas by kind: standard cells, physical-only cells, SRAMs, lanes
proc sum_areas {block dbu} {
  set areas [dict create cells 0.0 physical 0.0 srams 0.0 lanes 0.0 cell_count 0 lane_count 0 sram_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) / $dbu * double([$master getHeight]) / $dbu}]
    if {[$master getName] eq "attn_lane"} {
      dict set areas lanes [expr {[dict get $areas lanes] + [box_area [$inst getBBox] $dbu]}]
      dict incr areas lane_count
    } elseif {[$master isBlock]} {
      dict set areas srams [expr {[dict get $areas srams] + $area}]
      dict incr areas sram_count
    } elseif {[physical_only [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict set areas physical [expr {[dict get $areas physical] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      dict incr areas cell_count
    }
  }
  return $areas
}

# Lane: standard cells over the core
proc lane_figure {check path} {
  lassign [load_block $check $path] db block
  set dbu [$db getDbuPerMicron]
  set areas [sum_areas $block $dbu]
  set core [box_area [$block getCoreArea] $dbu]
  if {[dict get $areas cell_count] == 0 || $core <= 0} {
    give_up $check "no cells or no core in $path"
  }
  set figure [expr {100.0 * [dict get $areas cells] / $core}]
  set text [format "%.1f%% (%d cells, %.1f um2 over a %.1f um2 core)" $figure [dict get $areas cell_count] [dict get $areas cells] $core]
  return [list $figure $text]
}

# Top: own cells and SRAMs over the core less the lanes' outlines
proc top_figure {check path} {
  lassign [load_block $check $path] db block
  set dbu [$db getDbuPerMicron]
  set areas [sum_areas $block $dbu]
  set core [box_area [$block getCoreArea] $dbu]
  if {[dict get $areas lane_count] != 8 || [dict get $areas sram_count] != 18} {
    give_up $check "found [dict get $areas lane_count] lanes and [dict get $areas sram_count] SRAMs in $path, not 8 and 18"
  }
  set region [expr {$core - [dict get $areas lanes]}]
  set figure [expr {100.0 * ([dict get $areas cells] + [dict get $areas srams]) / $region}]
  set text [format "%.1f%% (%d cells %.1f um2 and 18 SRAMs %.1f um2 over %.1f um2, the core less 8 lanes)" \
    $figure [dict get $areas cell_count] [dict get $areas cells] [dict get $areas srams] $region]
  return [list $figure $text]
}

set failures 0

# Judge each level on its placed database
foreach level {attn_lane attn_top} placed [list $lane_placed_odb $top_placed_odb] routed [list $lane_odb $top_odb] target [list $lane_target $top_target] {
  set measure [expr {$level eq "attn_lane" ? "lane_figure" : "top_figure"}]
  lassign [$measure $check $placed] figure text
  set ok [expr {abs($figure - $target) <= $tolerance}]
  puts [format "%s: placed %s, target %.1f%% within %.1f points: %s" $level $text $target $tolerance [expr {$ok ? "pass" : "FAIL"}]]
  lassign [$measure $check $routed] - text
  puts "$level: info, routed $text"
  if {!$ok} {
    incr failures
  }
}

verdict $check $failures
