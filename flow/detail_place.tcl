source flow/load.tcl
open_stage 5_stitch

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set reports $build/reports/6_placed

set table [open $reports.paths.txt w]
puts $table [format "%-9s %-6s %-44s %s" slack cells startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $table [format "%-9.1f %-6d %-44s %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

set cells [get_cells *]
set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set summary [open $reports.summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells [llength $cells]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / [llength $cells]}]]"
close $summary
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/6_placed.odb
write_def $build/6_placed.def
write_verilog $build/6_placed.v
