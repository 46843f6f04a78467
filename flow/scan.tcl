# Scan insertion
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/$level.settings.tcl
source flow/scan_chains.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$level eq "attn_top"} {
  read_lef $::env(LANE_DIR)/views/attn_lane.lef
}
read_verilog $build/synth.v
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each DFFHQN for the SDFH of the same drive and threshold voltage
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan: swapped $swapped flops"

# Report flops left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) stays out of the chains"
  }
}

# Stitch the chains in name order until placement gives locations
set lengths [stitch_chains [lmap entry $scan_plan {lreplace $entry 3 3 name}]]
dict for {port length} $lengths {
  puts "scan: chain $port holds $length flops"
}

write_db $build/2_scan.odb
