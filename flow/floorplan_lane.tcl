# Lane floorplan
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/attn_lane.settings.tcl
read_db $build/2_scan.odb
set block [ord::get_db_block]

# Sum the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core at the target utilization, taller than wide by the aspect,
# in whole sites and rows
set site_width 0.054
set row_height 0.270
set core_area [expr {$cell_area / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" $cell_area $core_width $core_height $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Insert well taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Fix the clock pin on the track nearest the middle of the south edge. The
# top then reaches every lane's pin over branches of one length, and the
# lane's own tree starts from its middle.
set clock_layer [[ord::get_db_tech] findLayer [lindex $pin_layers 1]]
set middle [ord::microns_to_dbu [expr {$die_width / 2.0}]]
set clock_x ""
foreach track [[[ord::get_db_block] findTrackGrid $clock_layer] getGridX] {
  if {$clock_x eq "" || abs($track - $middle) < abs($clock_x - $middle)} {
    set clock_x $track
  }
}
place_pin \
  -pin_name clk \
  -layer [lindex $pin_layers 1] \
  -location [list [ord::dbu_to_microns $clock_x] 0.042] \
  -pin_size {0.024 0.084}

# Put every other signal pin on the south edge, which faces the spine at the
# top. Placement moves them along that edge once the cells have locations.
place_pins \
  -hor_layers [lindex $pin_layers 0] \
  -ver_layers [lindex $pin_layers 1] \
  {*}$pin_exclusions

write_db $build/3_floorplan.odb
