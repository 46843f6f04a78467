# Top floorplan
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/attn_top.settings.tcl
read_db $build/2_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Snap a length up to the placement grid
proc snap {length step} {
  return [expr {ceil($length / $step - 1e-9) * $step}]
}

# Find the macros by name
set lanes {}
set key_macros {}
set value_macros {}
set staging_macros {}
set top_cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {lane\\?\[([0-9])\\?\]} $name -> index] && [$master getName] eq "attn_lane"} {
    dict set lanes $index $inst
  } elseif {[regexp {key_bank\\?\[([0-9])\\?\]} $name -> index]} {
    dict set key_macros $index $inst
    set sram_area [expr {$sram_area + $area}]
  } elseif {[regexp {value_bank\\?\[([0-9])\\?\]} $name -> index]} {
    dict set value_macros $index $inst
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getName] eq "fakeram7_128x64"} {
    lappend staging_macros $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set top_cell_area [expr {$top_cell_area + $area}]
  }
}
if {[dict size $lanes] != 8 || [dict size $key_macros] != 8 || [dict size $value_macros] != 8 || [llength $staging_macros] != 2} {
  utl::error FLW 20 "Expected 8 lanes, 8 key, 8 value and 2 staging macros."
}

# Read the macro sizes
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_master [[dict get $key_macros 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set staging_master [[lindex $staging_macros 0] getMaster]
set staging_width [ord::dbu_to_microns [$staging_master getWidth]]
set staging_height [ord::dbu_to_microns [$staging_master getHeight]]

# Place the lane columns. The channel between the second and third columns is
# wider, because the south edge's pins enter the spine through it.
# Every lane stands on a multiple of 0.432 um, the smallest step common to
# the sites and the M3 and M5 tracks, so that each copy's pins land on the
# top's tracks. Off the grid, the router found no access to one M5 pin of
# six lanes (DRT-0073).
set site_width 0.054
set row_height 0.270
set lane_grid 0.432
set lane_pitch [expr {floor(($lane_width + $lane_channel) / $lane_grid + 1e-9) * $lane_grid}]
set io_pitch [expr {floor(($lane_width + $pin_channel) / $lane_grid + 1e-9) * $lane_grid}]
set lane_x [list $die_margin \
  [expr {$die_margin + $lane_pitch}] \
  [expr {$die_margin + $lane_pitch + $io_pitch}] \
  [expr {$die_margin + 2 * $lane_pitch + $io_pitch}]]
set die_width [snap [expr {[lindex $lane_x 3] + $lane_width + $die_margin}] $site_width]

# Size the spine. It holds two tiers of key and value pairs with a channel
# between them and leaf bands above and below, and grows if the top's cells
# and SRAMs need more room at the target utilization. The SRAMs block M1 to
# M4, so the bands and the tier channel carry the spine's horizontal buses on
# M2 and M4, which M6 alone cannot hold over the macros.
set pair_width [expr {2 * $sram_width + $macro_pair_channel}]
set tier_length [expr {4 * $pair_width + 3 * 2 * $macro_halo}]
set block_height [expr {2 * $sram_height + 4 * $macro_halo + $tier_channel}]
set needed_area [expr {($top_cell_area + $sram_area) / $utilization}]
set channel_area [expr {2 * $lane_height * $pin_channel}]
set spine_height [expr {max($block_height + 2 * $leaf_band, ($needed_area - $channel_area) / ($die_width - 2 * $die_margin))}]
set spine_height [snap $spine_height $row_height]
set die_height [snap [expr {2 * $die_margin + 2 * $lane_height + $spine_height}] $row_height]
set spine_bottom [expr {$die_margin + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "floorplan: lanes %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $lane_width $lane_height $spine_height $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]

# Make the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the lanes: north lanes upright and south lanes mirrored, so that
# every lane's pin edge faces the spine
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $lane_x $column]
  place_inst -name [[dict get $lanes $column] getName] -location [list $x $spine_top] -orientation R0 -status FIRM
  place_inst -name [[dict get $lanes [expr {$column + 4}]] getName] -location [list $x $die_margin] -orientation MX -status FIRM
}

# Place the key and value pairs in two tiers at the middle of the spine.
# Key macro j is mirrored to face value macro j across the pair's pin channel.
# place_macro moves each SRAM by a few nanometres so that its M4 pins sit on
# the M4 tracks. Placed off the tracks, every SRAM pin had no on-grid access,
# and the router found no path to the pins of two key macros (DRT-0255).
set tier_x [snap [expr {($die_width - $tier_length) / 2}] $site_width]
set block_y [snap [expr {$spine_bottom + ($spine_height - $block_height) / 2}] $row_height]
for {set pair 0} {$pair < 8} {incr pair} {
  set column [expr {$pair % 4}]
  set tier [expr {$pair / 4}]
  set x [expr {$tier_x + $column * ($pair_width + 2 * $macro_halo)}]
  set y [expr {$block_y + (1 - $tier) * ($sram_height + 2 * $macro_halo + $tier_channel)}]
  place_macro -macro_name [[dict get $key_macros $pair] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $value_macros $pair] getName] -location [list [expr {$x + $sram_width + $macro_pair_channel}] $y] -orientation R0
}

# Place the row staging macros in the west part of the spine, facing east
set staging_x [snap [expr {$die_margin + $staging_offset}] $site_width]
set staging_y [expr {$spine_bottom + ($spine_height - 2 * $staging_height - 2 * $macro_halo) / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging_macros] {
  place_macro -macro_name [$inst getName] -location [list $staging_x [snap $staging_y $row_height]] -orientation MY
  set staging_y [expr {$staging_y + $staging_height + 2 * $macro_halo}]
}

# Keep rows out of the lane bands, except in the channel that carries the
# south edge's pins into the spine
set channel_left [expr {[lindex $lane_x 1] + $lane_width + $lane_halo}]
set channel_right [expr {[lindex $lane_x 2] - $lane_halo}]
set dbu [$db getDbuPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set channel_x [expr {round(ceil($channel_left / $site_width) * $site_width * $dbu)}]
set channel_sites [expr {int(floor(($channel_right - $channel_left) / $site_width)) - 1}]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set name [$row getName]
  if {$y >= round($spine_bottom * $dbu) && $y < round($spine_top * $dbu)} {
    continue
  }
  odb::dbRow_destroy $row
  if {$y < round($spine_bottom * $dbu)} {
    odb::dbRow_create $block $name $site $channel_x $y $orient HORIZONTAL $channel_sites [$site getWidth]
  }
}

# Cut rows around the macros and insert well taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep cells out of a halo around every lane and SRAM
foreach inst [concat [dict values $lanes] [dict values $key_macros] [dict values $value_macros] $staging_macros] {
  set box [$inst getBBox]
  set halo [expr {round(([[$inst getMaster] getName] eq "attn_lane" ? $lane_halo : $macro_halo) * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Put the ports on their edges: fill, row input, chunk request and scan
# inputs west, results and scan outputs east, both within the spine; the
# register port, clocks, resets and test controls south, inside the channel
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set channel_range [format "%.3f-%.3f" [expr {$channel_left + 0.5}] [expr {$channel_right - 0.5}]]
set west_ports [get_ports {fill_* row_* req_*}]
set east_ports [get_ports {res_*}]

# Put each lane's scan ports on the edge nearer its column, and the top's
# own chains west to east. A lane's scan output launches from its late tree,
# so a path across the die to the far edge missed the mode func budget.
set lane_master [[lindex [dict values $lanes] 0] getMaster]
set lane_chains [llength [lsearch -all -glob [lmap term [$lane_master getMTerms] {$term getName}] {scan_in*}]]
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  set lane [expr {$chain / $lane_chains}]
  if {$lane >= 8} {
    lappend west_ports $scan_in
    lappend east_ports $scan_out
  } elseif {$lane % 4 >= 2} {
    lappend east_ports $scan_in $scan_out
  } else {
    lappend west_ports $scan_in $scan_out
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:$spine_range
set_io_pin_constraint -pin_names $east_ports -region right:$spine_range
set_io_pin_constraint -pin_names [get_ports {cfg_* clk rst_n scan_en test_mode}] -region bottom:$channel_range
place_pins \
  -hor_layers [lindex $pin_layers 0] \
  -ver_layers [lindex $pin_layers 1] \
  -min_distance 1 \
  -min_distance_in_tracks

write_db $build/3_floorplan.odb
