# Stage table of the lane's score path
#
# Run: sta -exit -no_init -no_splash -threads 4 checks/score_path.tcl
# Inputs: ATTN_LANE_NETLIST and the lane's SPEF at the corner (the sign-off
# files by default), none with PARASITICS=none
# Settings: SCORE_CORNER (SS), CLOCKS (propagated, or ideal before clock trees)
# Limits: a stage over STAGE_MAX_PCT (100) or under STAGE_MIN_PCT (60) fails
#
# A stage is the set of registers that capture one pipeline step, found by
# the names that synthesis gives the flops (the wire each flop drives, in
# its unit's hierarchy, bit indexes left out). Its figure is the worst
# path into those registers, taken as the share of the period that the
# path uses: the period less the setup slack, so clock-to-output, logic,
# wires, setup, uncertainty, derates and skew all count. The input stage
# is timed from the lane's ports and registers and is only held to the
# upper limit. Every later stage is timed from registers.

source [file dirname [info script]]/common.tcl
set check score_path
set max_share [setting STAGE_MAX_PCT 100.0]
set min_share [setting STAGE_MIN_PCT 60.0]
set corner [setting SCORE_CORNER SS]

# Stages in pipeline order: name, unit, capture register pattern
set stages {
  input            "key and query in"      {^control/(k_slice|query|beat_valid|beat_key_first|beat_key_last|key_index_q|key_chunk_start_q|join_q)$}
  qk_product       "QK tree"               {^score_tree/one_(product|exponent|sign|largest|nan)$}
  qk_align         "QK tree"               {^score_tree/two_(magnitude|sign|largest|nan)$}
  qk_reduce        "QK tree"               {^score_tree/three_(rows|largest|nan)$}
  qk_sum           "QK tree"               {^score_tree/(four_value|four_nan|slice_value|slice_extended|slice_nan|position)$}
  score_total      "score accumulator"     {^accumulator_score/(total|total_nan|total_row_first|magnitude_trailing\.padded)$}
  score_magnitude  "score accumulator"     {^accumulator_score/two_(magnitude|shift|trailing|negative|nan|row_first)$}
  score_round      "score accumulator"     {^accumulator_score/(three_score|score)$}
  scale_partial    "scale"                 {^scaler/multiplier\.(one_rows|one_exponent|one_sign|one_zero|one_infinite|final_rows|final_tree\.level_rows)$}
  scale_product    "scale"                 {^scaler/multiplier\.(two_product|two_sticky|two_exponent|two_sign|two_zero|two_infinite|high)$}
  scale_round      "scale"                 {^scaler/(multiplier\.y|scaled)$}
  softmax_hold     "softmax exponent"      {^softmax/(held|running|previous|lane\.negated)$}
  subtract_align   "softmax exponent"      {^softmax/lane\.subtract\.(one_[a-z_]+|large_extended)$}
  subtract_sum     "softmax exponent"      {^softmax/lane\.subtract\.(two_[a-z_]+|base_exponent|carry|next|top)$}
  subtract_round   "softmax exponent"      {^softmax/(lane\.subtract\.y|difference)$}
  exp_segment      "softmax exponent"      {^softmax/exponential\.evaluate\.one_(base|slope|remainder|shift|zero)$}
  exp_value        "softmax exponent"      {^softmax/exponential\.evaluate\.(value|shift|zero)$}
  probability      "probability"           {^softmax/(blk_prob|blk_factor)$}
  value_product    "value tree"            {^value_tree/value_tree\.products$}
  value_distance   "value tree"            {^value_tree/value_tree\.(distances|significands|signs|distance_exponent|align\.distance|align\.widened)$}
  value_reduce     "value tree"            {^value_tree/value_tree\.(carry_save|carry_save_exponent|reduce\.level_rows)$}
  value_magnitude  "value tree"            {^value_tree/value_tree\.(magnitude|sum_sign|sum_exponent)$}
  value_convert    "value tree"            {^value_tree/(value_tree\.result|tree_value)$}
  out_partial      "output accumulator"    {^accumulator/update\.rescale\.(one_rows|one_exponent|one_sign|one_zero|one_infinite|final_rows|final_tree\.level_rows)$}
  out_product      "output accumulator"    {^accumulator/update\.rescale\.(two_product|two_sticky|two_exponent|two_sign|two_zero|two_infinite|high)$}
  out_scaled       "output accumulator"    {^accumulator/(update\.rescale\.y|update\.scaled|readout_product)$}
  out_add_align    "output accumulator"    {^accumulator/update\.accumulate\.(one_[a-z_]+|large_extended)$}
  out_add_sum      "output accumulator"    {^accumulator/update\.accumulate\.(two_[a-z_]+|base_exponent|carry|next|top)$}
  out_add_round    "output accumulator"    {^accumulator/(update\.accumulate\.y|sum)$}
  out_ring         "output accumulator"    {^accumulator/(ring|ring_slot\.value|ring_slot\.shifted)$}
}

# Read the lane at the corner
read_corner_liberty $corner
set netlist [require_file $check [signoff_netlist attn_lane]]
read_verilog $netlist
if {[catch {link_design attn_lane} message]} {
  give_up $check "the lane did not link: $message"
}
if {[setting PARASITICS spef] eq "none"} {
  set parasitics "none (wires without load, for development only)"
} else {
  set spef [require_file $check [signoff_spef attn_lane $corner]]
  set before [unannotated_drivers]
  read_one_spef $check $spef
  set after [unannotated_drivers]
  if {$after >= $before} {
    give_up $check "$spef annotated no driver"
  }
  set parasitics "([parasitics_label [list $spef]]) $spef, $after of $before drivers left without parasitics"
}

# Read the lane's functional constraints
set clocks [setting CLOCKS propagated]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
lassign [read_sdc_listing $::repo/flow/sdc/attn_lane.func.sdc] status unmatched
if {$status ne "ok" || [llength $unmatched]} {
  give_up $check "the lane's functional SDC did not read cleanly: $unmatched"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]
puts [format "%s: %s at %s, parasitics %s, clocks %s, period %.0f ps" $check $netlist $corner $parasitics $clocks $period]

# Sort the flops into stages by name
set members [dict create]
foreach inst [all_registers -cells] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set name [plain_name [get_full_name $inst]]
  regsub -all {\[[0-9]+\]} $name {} base
  regsub {\$.*$} $base {} base
  foreach {stage unit pattern} $stages {
    if {[regexp $pattern $base]} {
      dict lappend members $stage $inst
      break
    }
  }
}
set register_clocks [all_registers -clock_pins]

# Time each stage
set failures 0
set short 0
puts [format "%-16s %-20s %6s %10s %8s %7s  %s" stage unit flops "slack ps" "used ps" share "worst path"]
foreach {stage unit pattern} $stages {
  if {![dict exists $members $stage]} {
    give_up $check "stage $stage matches no register ($pattern)"
  }
  set registers [dict get $members $stage]
  if {$stage eq "input"} {
    set paths [find_timing_paths -to $registers -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -from $register_clocks -to $registers -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    give_up $check "stage $stage has no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set used [expr {$period - $slack}]
  set share [expr {100.0 * $used / $period}]
  set start [plain_name [get_full_name [get_property $path startpoint]]]
  set end [plain_name [get_full_name [get_property $path endpoint]]]
  set mark ""
  if {$share > $max_share} {
    incr failures
    set mark " FAIL"
  } elseif {$stage ne "input" && $share < $min_share} {
    incr failures
    incr short
    set mark " FAIL"
  }
  puts [format "%-16s %-20s %6d %10.1f %8.1f %6.1f%%  %s -> %s%s" $stage $unit [llength $registers] $slack $used $share $start $end $mark]
}

# Judge both limits
puts "$check: stages under $min_share% $short, over $max_share% [expr {$failures - $short}]"
verdict $check $failures
