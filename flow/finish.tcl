source flow/load.tcl
read_db $build/9_route.odb

# FILL
# Every row is filled, since a gap leaves an n-well with no tap.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $build/reports/10_final.drc.rpt
check_antennas -report_file $build/reports/10_final.antenna.rpt
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
