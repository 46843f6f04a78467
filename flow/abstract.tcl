# Lane views for the top, one corner a session
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/5_2_place.odb
file mkdir $build/views

# Read the functional constraints without the input driver
set ::writing_views 1
read_sdc flow/sdc/attn_lane.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this corner
set name attn_lane_[string tolower $corner]
write_timing_model -library_name $name -cell_name attn_lane $build/views/$name.lib

# Write the physical view once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/attn_lane.lef

  # Allow mirrored copies, which the top places south of its spine
  set handle [open $build/views/attn_lane.lef r]
  set text [read $handle]
  close $handle
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set handle [open $build/views/attn_lane.lef w]
  puts -nonewline $handle $text
  close $handle
}
