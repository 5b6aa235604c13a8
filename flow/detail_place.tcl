source flow/load.tcl
open_stage 5_stitch

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
restore_port_buffers

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
write_stage_reports 6_placed

write_db $build/6_placed.odb
write_def $build/6_placed.def
write_verilog $build/6_placed.v
