# Hand-off physical view of one level
set level $::env(LEVEL)
set output $::env(OUTPUT)
source flow/libraries.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Write the abstract from the final database
write_abstract_lef -bloat_occupied_layers $output
set handle [open $output r]
set text [read $handle]
close $handle

# Allow mirrored copies of the lane, which the top places south of its spine
if {$level eq "attn_lane"} {
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
}

# Block every routed layer over the whole outline, as the flow's lane view
# does. The occupied area stops short of the edges, where the level has
# rails, straps and pin wires.
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  error "handoff: no SIZE in $output"
}
if {![regexp -indices {\n\s*OBS\n.*?\n\s*END\n} $text range]} {
  error "handoff: no OBS in $output"
}
set blockages [string range $text {*}$range]
regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $blockages "RECT  0 0 $width $height ;" blockages
set text [string replace $text {*}$range $blockages]

# Collect a supply net's straps on one layer as LEF rectangles
proc strap_rects {net layer} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend rects [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $rects
}

# Read the bump centres of one rail. Each bump is written as three contacts
# along its strap, the middle one at the bump's centre.
proc bump_centres {file net} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
    error "handoff: no sources.$net in $file"
  }
  set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body]
  set count [expr {[llength $points] / 3}]
  if {$count == 0 || $count % 3 != 0} {
    error "handoff: $net contacts in $file are not in groups of three"
  }
  set centres {}
  for {set index 3} {$index < [llength $points]} {incr index 9} {
    lappend centres [lrange $points [expr {$index + 1}] [expr {$index + 2}]]
  }
  return $centres
}

# Add the top's M8 straps and bump sites to its supply pins. The grid makes
# pins of the M9 straps only, while the M8 mesh under them is part of the
# same rail. Each bump site is a port of class BUMP on the M9 strap under
# the bump's 16 um pad.
if {$level eq "attn_top"} {
  set pad 16.0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8 [strap_rects $net M8]
    set m9 [strap_rects $net M9]
    if {![llength $m8] || ![llength $m9]} {
      error "handoff: $net_name has no M8 or M9 straps"
    }
    set ports "    PORT\n      LAYER M8 ;\n"
    foreach rect $m8 {
      append ports [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
    append ports "    END\n"
    set bumps 0
    foreach centre [bump_centres $::env(BUMPS) $net_name] {
      lassign $centre x y
      set strap {}
      foreach rect $m9 {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set strap $rect
          break
        }
      }
      if {$strap eq ""} {
        error "handoff: $net_name bump at $x $y is on no M9 strap"
      }
      lassign $strap x0 y0 x1 y1
      if {$x1 - $x0 < $y1 - $y0} {
        set site [list $x0 [expr {max($y0, $y - $pad / 2)}] $x1 [expr {min($y1, $y + $pad / 2)}]]
      } else {
        set site [list [expr {max($x0, $x - $pad / 2)}] $y0 [expr {min($x1, $x + $pad / 2)}] $y1]
      }
      append ports "    PORT\n      CLASS BUMP ;\n      LAYER M9 ;\n"
      append ports [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$site]
      append ports "    END\n"
      incr bumps
    }
    set anchor "  END $net_name\n"
    if {[string first $anchor $text] < 0} {
      error "handoff: no supply pin $net_name in $output"
    }
    set text [string map [list $anchor "$ports$anchor"] $text]
    puts "handoff: $net_name gets [llength $m8] M8 straps and $bumps bump sites"
  }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle

# Read the view back
read_lef $output
