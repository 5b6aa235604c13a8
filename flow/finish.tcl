set corners {slow fast}
source flow/load.tcl

# HOLD BUFFERS
# With the routed parasitics, the hold buffers are balanced once more.
if {[info exists final_balance_setup]} {
  set ::clock_tree_built 1
  open_stage 9_route
  foreach corner $corners {
    read_spef -corner $corner $build/9_route.spef
  }
  balance_hold_buffers $final_balance_setup $final_hold_floor
  balance_hold_registers $final_balance_setup $final_hold_floor
  write_stage_reports 10_final
} else {
  read_db $build/9_route.odb
}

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
