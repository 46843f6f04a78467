# Top power grid
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/attn_top.settings.tcl
read_db $build/3_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid: rails on M1 and M2, straps on M5 and M6 between the lanes,
# M7 straps over the whole die, and an M8 and M9 mesh fed from the bumps.
# The M6 to M7 and M8 to M9 vias get a cut pitch, because pdngen's default
# arrays break the via spacing rules there.
define_pdn_grid -name spine -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps cross the lane's M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells attn_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: the M5 straps cross the macros' M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

write_db $build/4_pdn.odb
