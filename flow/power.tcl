source flow/load.tcl
open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/grid.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_power.odb
