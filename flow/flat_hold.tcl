# Flat hold at the lanes' inputs
#
# Run: sta -exit -no_init -no_splash -threads N flow/flat_hold.tcl
# Inputs: TOP_NETLIST and TOP_SPEF of the repaired top, LANE_NETLIST and
# LANE_SPEF of the final lane, MODE and CORNER, HOLD_TARGET_PS
# Output: OUTPUT, one line a hold path under the target that enters a lane
# from the top, "crossing MODE SLACK_PS DRIVER_PIN LANE ENDPOINT"
#
# The top times each lane by its Liberty view, which holds the lane's clock
# latency at one figure. Linked flat, the lanes' registers see the real
# spread of both trees, and a path from an early top register into a late
# lane register can miss hold at FF although the view meets it. The repair
# stage delays the top's net into the lane pin of each listed path.

set mode $::env(MODE)
set corner $::env(CORNER)
set target $::env(HOLD_TARGET_PS)
set platform $::env(PLATFORM_DIR)

# Read the cells and SRAMs of the corner
suppress_msg 1212
foreach tag $::env(VT_TAGS) {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Link both netlists flat, the lane's module standing for every copy
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design attn_top
set lanes {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "attn_lane"} {
    lappend lanes [get_full_name $inst]
  }
}
if {[llength $lanes] != 8} {
  puts "flat_hold: found [llength $lanes] linked lanes, not 8"
  exit 1
}

# Read the top's wires, then the lane's in each copy
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Time the mode with the built trees
set ::clock_tree_built 1
read_sdc flow/sdc/attn_top.$mode.sdc
set_propagated_clock [all_clocks]

# List each path under the target whose first cell in a lane follows a
# driver in the top
set handle [open $::env(OUTPUT) w]
set found 0
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 5000 -endpoint_path_count 1] {
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set lane [lsearch -exact -inline $lanes [lindex [split $name /] 0]]
    if {$lane eq ""} {
      set driver $pin
      continue
    }
    if {$driver ne "" && [$driver is_driver]} {
      puts $handle [format "crossing %s %.1f %s %s %s" $mode [get_property $path slack] \
        [get_full_name $driver] $lane [get_full_name [get_property $path endpoint]]]
      incr found
    }
    break
  }
}
close $handle
puts [format "flat_hold: %s %s worst hold %.1f ps, %d paths from the top into a lane under %.1f ps" \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd min]] $found $target]
