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

# Design repair here would also buffer every net into or over a slice
# against crosstalk, which no sign-off limit asks for: one scan enable wire
# that setup repair had stretched over 400 um at the top brought 10,579
# buffers and 18 ps of setup. A net that breaks a slew, load or fanout limit
# gets repeaters instead, every 100 um on the way to each load that far from
# its driver.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set repeater_cell BUFx4f_ASAP7_75t_R
set repeater_step 100.0

proc pin_xy {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc repeat_far_loads {net} {
  global repeater_cell repeater_step
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  lassign [pin_xy $driver] driver_x driver_y
  set added 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [pin_xy $load] load_x load_y
    set count [expr {int((abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $repeater_step)}]
    set loads [list $load]
    for {set step $count} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($count + 1)}]
      set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
        -location [list [expr {$driver_x + ($load_x - $driver_x) * $share}] [expr {$driver_y + ($load_y - $driver_y) * $share}]] \
        -buffer_name far_repeater -net_name far_repeater]
      set loads [get_pins -of_objects [get_cells [get_full_name $repeater]] -filter "direction == input"]
      incr added
    }
  }
  return $added
}

# A driver too weak for its net goes up to four times its drive, or the
# strongest that its kind has.
proc upsize_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return "kept"
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^([A-Z0-9]+)x(\d+)f?(_ASAP7_75t_[A-Z]+)$} $master -> kind drive tail]} {
    return "kept"
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}x*${tail}] {
    set name [get_name $cell]
    if {![get_property $cell dont_use] && [regexp "^${kind}x(\\d+)f?${tail}\$" $name -> size] && $size > $drive} {
      lappend sizes [list $size $name]
    }
  }
  if {[llength $sizes] == 0} {
    return "kept"
  }
  set sizes [lsort -integer -index 0 $sizes]
  set choice [lindex $sizes end 1]
  foreach size $sizes {
    if {[lindex $size 0] >= 4 * $drive} {
      set choice [lindex $size 1]
      break
    }
  }
  replace_cell $inst $choice
  return "$master to $choice"
}

# The functional constraints hold scan_en at 0, so its network has no slew
# there. Shift mode drives it and sign-off holds it to the limits in both
# modes, so the check sees it live.
unset_case_analysis [get_ports scan_en]

# Routing added up to 13% to the slew of long nets over the global-route
# estimate (a slice's cfg_rdata pin to the register engine, 177 um, read
# 362 ps against the 320 ps limit), so the check holds them to 85% of it.
set_max_transition [expr {0.85 * 320}] [current_design]
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators -verbose}
set broken {}
foreach {line name} [regexp -all -inline -line {^Pin (\S+) } $violators] {
  set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  if {$net ne ""} {
    dict set broken [get_full_name $net] $net
  }
}
dict for {name net} $broken {
  puts "net $name breaks a limit: [repeat_far_loads $net] repeaters, driver [upsize_driver $net]"
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# TIMING
estimate_parasitics -global_routing
report_flop_skew
write_stage_reports 8_global_route

write_db $build/8_global_route.odb
