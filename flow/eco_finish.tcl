set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
open_stage eco_3_repair

set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# CHECKS
drt::check_drc -output_file $build/reports/eco_final.drc.rpt
check_antennas -report_file $build/reports/eco_final.antenna.rpt
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING
# The parasitics go where the views and the flat checks read a routed level's.
extract_for_timing 9_route
report_flop_skew
write_stage_reports eco_final
