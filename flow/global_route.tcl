set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
open_stage 7_clock

# ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/8_global_route.congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_flop_skew
global_route -start_incremental

# Repair here would also buffer every net into or over a slice against
# crosstalk, which no sign-off limit asks for (ten thousand buffers at the
# top), so it runs only where a net breaks a slew, load or fanout limit.
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $violators] ne ""} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# TIMING
estimate_parasitics -global_routing
report_flop_skew
write_stage_reports 8_global_route

write_db $build/8_global_route.odb
