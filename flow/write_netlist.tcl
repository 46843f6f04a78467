# Netlist of a routed database, without taps
set build $::env(BUILD_DIR)
set stage $::env(NETLIST_STAGE)
source flow/libraries.tcl
read_db $build/$stage.odb
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/$stage.v
