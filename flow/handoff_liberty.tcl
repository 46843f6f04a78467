# Hand-off timing view of one level at one corner
set level $::env(LEVEL)
set spef $::env(SPEF)
set output $::env(OUTPUT)
source flow/libraries.tcl
read_db $::env(DATABASE)

# Read the functional constraints with the tree built and without the input
# driver, whose delay write_timing_model would count into every arc. The top's
# SDC drives its inputs unconditionally, so the command is skipped while the
# SDC is read.
set ::writing_views 1
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::skipped_drivers 0
read_sdc flow/sdc/$level.func.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
puts "handoff: $::skipped_drivers set_driving_cell commands skipped"

# Read the sign-off extraction of this corner
read_spef $spef

# Write the timing view of this corner
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $output

# Limit the slew at every pin, as the lane's flow views do. The model's setup
# and hold values are scalars taken with a sharp input edge.
set max_transition_ps 160
set handle [open $output r]
set text [read $handle]
close $handle
set anchor "  time_unit                      : \"1ps\";\n"
if {[string first $anchor $text] < 0} {
  error "handoff: no ps time unit in $output"
}
set text [string map [list $anchor "$anchor  default_max_transition         : $max_transition_ps;\n"] $text]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
