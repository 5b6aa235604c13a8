# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAMs have a typical view only, so they carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# functional ports keep their functional budgets
set_input_delay {*}$core -max 375 [get_ports {in_valid in_header* in_meta*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_header* in_meta*}]
set_output_delay {*}$core -max 375 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

set_output_delay {*}$core -max 333 [get_ports {copy*_valid copy*_header* copy*_meta*}]
set_output_delay {*}$core -min 0 [get_ports {copy*_valid copy*_header* copy*_meta*}]
set_input_delay {*}$core -max 333 [get_ports copy*_ready]
set_input_delay {*}$core -min 0 [get_ports copy*_ready]

set_input_delay {*}$reg -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports, half the shift period each side, chain 192 on the register clock
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set reg_scan_in [get_ports {scan_in[192]}]
set reg_scan_out [get_ports {scan_out[192]}]
set core_scan_in [delete_from_list $core_scan_in $reg_scan_in]
set core_scan_out [delete_from_list $core_scan_out $reg_scan_out]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$reg -max 5000 $reg_scan_in
set_input_delay {*}$reg -min 0 $reg_scan_in
set_output_delay {*}$reg -max 5000 $reg_scan_out
set_output_delay {*}$reg -min 0 $reg_scan_out

# scan_en has the same budget against both clocks, so the enable network is
# timed to every scan flop and clock gate test pin in place of a constant.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$reg -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]

# The tester drives scan_en against both shift clocks, so the flops of each
# clock take it by the other clock's budget too, within the shift period and
# in place of the crossings' functional bound below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# The register interface's flops take scan_en only once the layout has made
# them scan flops, so the pair towards reg_clk stands only where they have.
if {[llength [get_pins -quiet -of_objects [all_registers -clock reg_clk] -filter "name == SE"]] > 0} {
  # scan_en from core_clk's budget to the reg_clk scan flops, in one shift period
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift mode. The crossings keep their functional bound of
# 833 ps, since the synchronizers and the data that they qualify are the same wires.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both reset pins are asynchronous and reach only their own two-flop synchronizers.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
