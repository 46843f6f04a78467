# Detailed routing
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/libraries.tcl
source flow/$level.settings.tcl
read_db $build/7_groute.odb

# Route on the global guides kept in the database
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route \
  -output_drc $reports/droute_drc.rpt \
  -output_maze $build/logs/droute_maze.log \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports none
check_antennas -report_file $reports/antenna.rpt

write_db $build/8_droute.odb
