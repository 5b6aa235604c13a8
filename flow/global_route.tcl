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
# there. Shift mode times it against a budget and sign-off holds it to the
# limits in both modes, so the check sees it live.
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

# Setup repair changes the cells of failing paths alone. Sizing every cell
# together, it made 4,685 cells of the top larger or faster on paths that met,
# and hold repair then put 3,103 buffers behind them.
repair_timing -setup -setup_margin $setup_margin -few_cells
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only
cut_hold_buffers $hold_cut_margin
if {[info exists balance_setup]} {
  balance_hold_buffers $balance_setup $hold_margin
}

# SPINE REPEATERS
# The broadcast and configuration nets into the slices met setup by 90 ps
# and more at global routing, yet repair had built them from x6 and x12
# buffers that switch at the header's rate in the power virus. Each repeater
# on them, from the slices back to the launch registers, becomes the
# smallest buffer of its threshold voltage that keeps the spine's setup
# margin and a sharp edge at every pin of its net.
proc spine_buffers {pins} {
  set found {}
  set queue $pins
  while {[llength $queue] > 0} {
    set net [get_nets -quiet -of_objects [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {![string match BUF* [get_property $inst ref_name]] || [string match hold* $name] || [dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    lappend queue [get_pins $name/A]
  }
  return [dict keys $found]
}

proc spine_fits {name} {
  global spine_setup_margin spine_max_slew
  set out [get_pins $name/Y]
  if {[get_property $out slack_max] < $spine_setup_margin} {
    return 0
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
    if {[get_property $pin slew_max] > $spine_max_slew} {
      return 0
    }
  }
  return 1
}

if {[llength $blocks] > 0} {
  set spine_pins {}
  foreach block $blocks {
    foreach inst [get_cells -filter "ref_name == $block"] {
      lappend spine_pins {*}[get_pins [list [get_full_name $inst]/bcast_* [get_full_name $inst]/cfg_*] -filter "direction == input"]
    }
  }
  set buffers [spine_buffers $spine_pins]
  set smaller 0
  foreach name $buffers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx\d+f?)(_ASAP7_75t_\w+)$} $master -> size tail]} {
      continue
    }
    foreach candidate $spine_sizes {
      if {$candidate eq $size} {
        break
      }
      replace_cell $inst $candidate$tail
      if {[spine_fits $name]} {
        incr smaller
        break
      }
      replace_cell $inst $master
    }
  }
  puts "spine repeaters: [llength $buffers], made smaller: $smaller"
}

# QUIET INPUTS
# The scan inputs, and the slices' copy_ready at the top, lost up to 21 ps of
# hold from global to detailed routing, against the margin of the toggling
# nets. They hold still in the power virus, so the ends that they reach get
# a larger margin of their own, one buffer at a time beside the pin. Each
# pattern of quiet_inputs comes with its margin.
proc buffered_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $inst ref_name]]} {
      lappend loads {*}[buffered_loads [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

foreach {pattern quiet_hold_margin} $quiet_inputs {
  foreach port [get_ports $pattern] {
    foreach pin [buffered_loads [get_nets -of_objects $port]] {
      for {set added 0} {$added < 4 && [get_property $pin slack_min] < $quiet_hold_margin} {incr added} {
        insert_buffer -buffer_cell $quiet_hold_buffer -load_pins $pin -buffer_name quiet_hold -net_name quiet_hold
      }
    }
  }
}

# INPUT PORTS
# The ingress inputs lost up to 14 ps of hold from global to detailed
# routing, and sign-off's extraction reads up to 4 ps less than the flow's,
# so where the level sets a port margin their ends get a buffer beside the
# pin until they keep it. A buffer that takes setup under the repair margin
# is taken out again.
if {[info exists port_hold_inputs]} {
  set added_total 0
  foreach port [get_ports $port_hold_inputs] {
    foreach pin [buffered_loads [get_nets -of_objects $port]] {
      for {set added 0} {$added < 2 && [get_property $pin slack_min] < $port_hold_margin} {incr added} {
        set before [lmap cell [get_cells -quiet port_hold*] {get_full_name $cell}]
        insert_buffer -buffer_cell $quiet_hold_buffer -load_pins $pin -buffer_name port_hold -net_name port_hold
        set new [lmap cell [get_cells -quiet port_hold*] {expr {[get_full_name $cell] in $before ? [continue] : [get_full_name $cell]}}]
        if {[get_property $pin slack_max] < $setup_margin} {
          remove_buffers $new
          break
        }
        incr added_total
      }
    }
  }
  puts "port hold buffers: $added_total"
}

# SCAN ENABLE
# Shift mode times scan_en from the mean clock arrival, like the scan inputs,
# and a scan flop beside the slice's port then missed hold by 24 ps at FF,
# since its clock comes late and the port buffer drives it directly, as did
# the top's register interface flops by 11 ps (rel30-5's layouts). The
# enable is timed here as shift mode drives it. Each net of its tree whose
# ends keep less than the margin gets one buffer ahead of those ends, for at
# most eight rounds.
unset_case_analysis [get_ports scan_en]
foreach clock [all_clocks] {
  set_input_delay {*}[at_mean_arrival [get_name $clock]] -min 0 -add_delay [get_ports scan_en]
}
set added_total 0
for {set round 0} {$round <= 8} {incr round} {
  set short {}
  set worst {}
  foreach pin [buffered_loads [get_nets -of_objects [get_ports scan_en]]] {
    set slack [get_property $pin slack_min]
    if {$slack < $scan_enable_hold_margin} {
      dict lappend short [get_full_name [get_nets -of_objects $pin]] $pin
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  puts "scan enable round $round: [dict size $short] nets, worst end $worst ps"
  if {$round == 8} {
    break
  }
  dict for {net pins} $short {
    insert_buffer -buffer_cell $quiet_hold_buffer -load_pins $pins -buffer_name scan_enable_hold -net_name scan_enable_hold
    incr added_total
  }
}
puts "scan enable hold buffers: $added_total in $round rounds"
foreach clock [all_clocks] {
  unset_input_delay -clock $clock -min [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental

# TIMING
estimate_parasitics -global_routing
report_flop_skew
write_stage_reports 8_global_route

write_db $build/8_global_route.odb
