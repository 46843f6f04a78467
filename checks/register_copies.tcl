# Register copies against their originals
#
# Run: sta -exit -no_init -no_splash -threads 4 checks/register_copies.tcl
# Inputs: ATTN_LANE_NETLIST, ATTN_TOP_NETLIST (the sign-off netlists by default)
# Setting: COPY_PAIR_OFFSET (0) pairs each copy with the register that many
# places after its original in name order, a wrong pairing that must fail
#
# flow/duplicate.tcl gives each register over the fanout limit copies named
# after it with a suffix _dup<k>. A copy must hold the same state as its
# original in every cycle: its D, clock and scan enable pins must be driven
# from the same point as the original's, through buffers only. The check
# traces each of those pins back through buffers and compares the points.

source [file dirname [info script]]/common.tcl
set check register_copies
set offset [setting COPY_PAIR_OFFSET 0]

# Trace a pin back through buffers to the pin or port that drives it,
# across the lane boundary
proc source_point {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      return "unconnected"
    }
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_driver] && ([$candidate is_leaf] || [$candidate is_top_level_port])} {
        set driver $candidate
      }
    }
    $pins finish
    if {$driver eq ""} {
      return "undriven [get_full_name $net]"
    }
    if {[$driver is_top_level_port]} {
      return "port [get_full_name $driver]"
    }
    set inst [$driver instance]
    if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
      return [get_full_name $driver]
    }
    set inputs [$inst pin_iterator]
    set pin ""
    while {[$inputs has_next]} {
      set candidate [$inputs next]
      if {[$candidate is_load]} {
        set pin $candidate
      }
    }
    $inputs finish
    if {$pin eq ""} {
      return "buffer without input [get_full_name $inst]"
    }
  }
  return "too deep"
}

# Link both levels flat and sort the registers into copies and the rest
read_corner_liberty TT
read_flat_design $check
set registers {}
set copies {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)_dup[0-9]+$} $name -> original]} {
    lappend copies [list $name $original]
  } else {
    lappend registers $name
  }
}
set registers [lsort $registers]
if {![llength $copies]} {
  give_up $check "no register copies in either netlist"
}

# Compare each copy's D, clock and scan enable sources with its original's
set failures 0
set pins_checked 0
foreach entry $copies {
  lassign $entry copy original
  set index [lsearch -sorted $registers $original]
  if {$index < 0} {
    puts "$check: $copy has no original $original"
    incr failures
    continue
  }
  set original [lindex $registers [expr {($index + $offset) % [llength $registers]}]]
  foreach pin_name {D CLK SE} {
    set copy_pin [get_pins -quiet [list $copy/$pin_name]]
    set original_pin [get_pins -quiet [list $original/$pin_name]]
    if {$copy_pin eq "" && $original_pin eq ""} {
      continue
    }
    if {$copy_pin eq "" || $original_pin eq ""} {
      puts "$check: $copy and $original differ in pin $pin_name"
      incr failures
      continue
    }
    incr pins_checked
    set copy_source [source_point $copy_pin]
    set original_source [source_point $original_pin]
    if {$copy_source ne $original_source} {
      if {$failures < 20} {
        puts "$check: $copy/$pin_name from $copy_source, $original/$pin_name from $original_source"
      }
      incr failures
    }
  }
}
puts [format "%s: %d copies of %d registers, lane copies counted in each lane, %d pins traced, %d faults" \
  $check [llength $copies] [llength $registers] $pins_checked $failures]
verdict $check $failures
