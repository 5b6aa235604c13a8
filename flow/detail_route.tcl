set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
open_stage 8_global_route

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/9_route.drc.rpt -verbose 1
check_antennas -report_file $build/reports/9_route.antenna.rpt

# The extraction below drops the router's patches, so the database is written first.
write_db $build/9_route.odb

# TIMING
extract_for_timing 9_route
report_flop_skew
write_stage_reports 9_route
