set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports

set_thread_count 8

source flow/$level/setup.tcl

# LIBRARIES
# From the clock tree on, a stage sets corners to {slow fast} before it
# sources this file, and times both. A timing view takes the one corner in
# CORNER.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} elseif {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners

foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }

  # The RAMs have a typical view only, read at every corner.
  foreach ram $rams {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner build/$block/${block}_$corner.lib
  }
}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}]

# STAGES
proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(FUNC_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# CLOCK ARRIVALS
# Latency at each flop's clock pin, midway between early and late, as
# sign-off reads skew. RAMs and clock gates are left out.
proc flop_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property [get_lib_cells -of_objects $inst] is_clock_gate]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc report_flop_skew {} {
  global corners
  foreach clock [lmap each [all_clocks] {get_name $each}] {
    foreach corner $corners {
      set times [dict values [flop_arrivals $clock $corner]]
      if {[llength $times] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "flop arrival %s %s: %.1f to %.1f ps, mean %.1f, skew %.1f over %d flops" \
        $clock $corner $low $high $mean [expr {$high - $low}] [llength $times]]
    }
  }
}

# STAGE REPORTS
proc worst_path {side corner} {
  return [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
}

proc write_stage_reports {name} {
  global build corners
  set reports $build/reports/$name

  set table [open $reports.paths.txt w]
  puts $table [format "%-9s %-6s %-44s %s" slack cells startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -scenes [lindex $corners 0] -group_path_count 40 \
                  -endpoint_path_count 1 -sort_by_slack] {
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

  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
  report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

  set cells [get_cells *]
  set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
  set summary [open $reports.summary.txt w]
  foreach corner $corners {
    foreach {side word} {max setup min hold} {
      set path [worst_path $side $corner]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $summary "${word}_wns_${corner}_ps $slack"
    }
  }
  puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $summary "cells [llength $cells]"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / [llength $cells]}]]"
  close $summary

  set source [open $reports.summary.txt]
  puts [read $source]
  close $source
  report_design_area
}

# PARASITICS
# One SPEF read for each corner, since a file read once for all of them left
# fast-corner hold a few ps off sign-off.
proc extract_for_timing {name} {
  global build corners platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

# PORT BUFFERS
# Setup repair may take out the buffer behind a port to gain a few ps, and
# sign-off wants one at every port, so the missing ones come back.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0
        || ([llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
      continue
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer
    incr restored
  }
  puts "port buffers restored: $restored"
}

# HOLD BUFFER CUT
# Hold repair left the top's ingress input paths, which missed hold by 73 ps
# at the slow corner before it, 60 to 70 ps over the margin with ten buffers
# each, on nets that toggle in the power virus and on the top's slowest setup
# paths. Each hold buffer is taken out again while the worst hold path
# through it keeps the margin at every corner without the buffer's own delay.
proc path_pin_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc cut_hold_buffers {margin} {
  global corners
  set cut 0
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    set removable 1
    foreach corner $corners {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $corner -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      set before [path_pin_arrival $path $name/A]
      set after [path_pin_arrival $path $name/Y]
      if {$before eq "" || $after eq "" || [get_property $path slack] - ($after - $before) < $margin} {
        set removable 0
        break
      }
    }
    if {$removable} {
      remove_buffers $name
      incr cut
    }
  }
  puts "hold buffers cut: $cut"
}

# HOLD BUFFER BALANCE
# A hold buffer comes in steps of about 13 ps at the fast corner and 28 ps
# at the slow one, so an end that needed two steps and a half keeps three,
# and its setup pays for the whole of the last. A hold buffer on an end under
# the setup target takes a faster threshold voltage of the same size while
# the hold through it stays at the floor at every corner, and one on an end
# under the hold floor takes a slower one back while setup keeps the target.
# The cells keep their footprint, so a routed layout keeps its wires.
proc balance_hold_buffers {setup_target hold_floor} {
  set faster 0
  set slower 0
  foreach inst [get_cells -quiet {hold* quiet_hold*}] {
    set out [get_pins [get_full_name $inst]/Y]
    set master [get_property $inst ref_name]
    set base [regsub {_(R|L|SL)$} $master {}]
    set flavour [lsearch {R L SL} [regsub {^.*_} $master {}]]
    if {[get_property $out slack_max] < $setup_target} {
      while {$flavour < 2 && [get_property $out slack_min] >= $hold_floor} {
        replace_cell $inst ${base}_[lindex {R L SL} [expr {$flavour + 1}]]
        if {[get_property $out slack_min] < $hold_floor} {
          replace_cell $inst ${base}_[lindex {R L SL} $flavour]
          break
        }
        incr flavour
        incr faster
        if {[get_property $out slack_max] >= $setup_target} {
          break
        }
      }
    } elseif {[get_property $out slack_min] < $hold_floor} {
      while {$flavour > 0} {
        replace_cell $inst ${base}_[lindex {R L SL} [expr {$flavour - 1}]]
        if {[get_property $out slack_max] < $setup_target} {
          replace_cell $inst ${base}_[lindex {R L SL} $flavour]
          break
        }
        incr flavour -1
        incr slower
        if {[get_property $out slack_min] >= $hold_floor} {
          break
        }
      }
    }
  }
  puts "hold buffers made faster: $faster, slower: $slower"
}

# A landing end can sit under the hold floor with 40 ps of setup and no hold
# buffer of its own left to slow down, since the buffers before the pair's
# two registers are shared. Its register then takes a faster Vt of the same
# footprint, whose hold time at FF is shorter, while hold improves, setup
# keeps the target and the paths that the register starts keep the floor or
# stay above the end's own hold. The scan path from a pair's register to its
# twin, a few ps over the floor, otherwise barred the landing ends whose swap
# raised the worst hold of the two.
proc balance_hold_registers {setup_target hold_floor} {
  set swapped 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] >= $hold_floor || [get_property $pin slack_max] < $setup_target} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set output [get_pins -quiet [get_full_name $inst]/QN]
    set master [get_property $inst ref_name]
    if {![string match SDFH* $master]} {
      continue
    }
    set base [regsub {_(R|L|SL)$} $master {}]
    set flavour [lsearch {R L SL} [regsub {^.*_} $master {}]]
    while {$flavour < 2 && [get_property $pin slack_min] < $hold_floor} {
      set before [get_property $pin slack_min]
      replace_cell $inst ${base}_[lindex {R L SL} [expr {$flavour + 1}]]
      if {[get_property $pin slack_min] <= $before || [get_property $pin slack_max] < $setup_target
          || ($output ne "" && [get_property $output slack_min] < min($hold_floor, $before))} {
        replace_cell $inst ${base}_[lindex {R L SL} $flavour]
        break
      }
      incr flavour
      incr swapped
    }
  }
  puts "register Vt steps for hold: $swapped"
}
