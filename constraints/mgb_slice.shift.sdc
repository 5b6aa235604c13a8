# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAMs have a typical view only, so they carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

# DRIVERS AND LOADS
# The timing views are written with VIEWS set, since a driving cell on the clock port would be
# counted into every arc of the views.
if {![info exists ::env(VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Functional ports keep their functional budgets in shift mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 608 [get_ports {bcast_valid bcast_marker bcast_group* bcast_header* bcast_meta*}]
set_input_delay {*}$core -min 0 [get_ports {bcast_valid bcast_marker bcast_group* bcast_header* bcast_meta*}]
set_output_delay {*}$core -max 658 [get_ports slice_space]
set_output_delay {*}$core -min 0 [get_ports slice_space]
set_input_delay {*}$core -max 404 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 404 [get_ports {cfg_select cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_select cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core -max 404 [get_ports {cfg_done cfg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_done cfg_rdata*}]
set_output_delay {*}$core -max 383 [get_ports {copy_valid copy_header* copy_meta*}]
set_output_delay {*}$core -min 0 [get_ports {copy_valid copy_header* copy_meta*}]
set_input_delay {*}$core -max 383 [get_ports copy_ready]
set_input_delay {*}$core -min 0 [get_ports copy_ready]

# scan ports, half the shift period each side
# scan_en has the same budget, so the enable network is timed to every scan
# flop and clock gate test pin in place of a constant.
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
