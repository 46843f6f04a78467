# Lane physical view for the top
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/5_2_place.odb
file mkdir $build/views

# Write the abstract from the placed lane. Its outline and pins
# stay as they are through the tree and routing.
write_abstract_lef -bloat_occupied_layers $build/views/attn_lane.lef

# Allow mirrored copies, which the top places south of its spine
set handle [open $build/views/attn_lane.lef r]
set text [read $handle]
close $handle
regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text

# Block every layer over the whole outline. The occupied area of the placed
# lane stops short of the edges, where the routed lane has rails, straps and
# pin wires, and the top routed into that gap and shorted to them.
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
regexp -indices {\n\s*OBS\n.*?\n\s*END\n} $text range
set blockages [string range $text {*}$range]
regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $blockages "RECT  0 0 $width $height ;" blockages
set text [string replace $text {*}$range $blockages]
set handle [open $build/views/attn_lane.lef w]
puts -nonewline $handle $text
close $handle
