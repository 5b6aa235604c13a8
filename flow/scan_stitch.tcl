source flow/load.tcl
open_stage 4_global

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Single-input cells (buffers, inverters) that a walk back may pass.
proc only_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Port that clocks a pin, through buffers, inverters and clock gates.
proc clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[get_property [get_lib_cells */[[$inst getMaster] getName]] is_clock_gate]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [only_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Register that feeds a pin, through buffers and inverters.
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [only_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Register pins that a net reaches through buffers and inverters.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    if {[only_input $inst] ne "" && ![get_property [get_lib_cells */[[$inst getMaster] getName]] is_sequential]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        }
      }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend loads {*}[loads_through_buffers [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
# Spare flops stay off the chains, with their scan inputs tied.
set domain_flops {}
set clock_name {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [clock_of [$inst findITerm CLK]]
    if {[lsearch -exact $scan_clocks $clock] < 0} {
      error "[$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domain_flops $clock $inst
    dict set clock_name $inst $clock
  }
}

# SYNCHRONIZERS
# The first stage of a synchronizer is followed on its chain by the second
# stage, which it drives anyway, so no chain ends on a first stage and the
# first stage fans out to nothing new.
set second_of {}
set seconds {}
foreach inst [dict keys $clock_name] {
  set feeder [source_flop [$inst findITerm D]]
  if {$feeder eq "" || [dict get $clock_name $feeder] eq [dict get $clock_name $inst]} {
    continue
  }
  set followers {}
  foreach load [loads_through_buffers [[$inst findITerm QN] getNet]] {
    set follower [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match SDF* [[$follower getMaster] getName]]} {
      lappend followers $follower
    }
  }
  if {[llength $followers] == 1} {
    dict set second_of $inst [lindex $followers 0]
    lappend seconds [lindex $followers 0]
  } else {
    puts "synchronizer [$inst getName] has [llength $followers] register loads"
  }
}
puts "synchronizers: [dict size $second_of]"

# CHAIN PORTS
# Chains go to the scan outputs that the netlist ties off, in index order.
proc tied_off {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [only_input $inst]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
}

# Removes the tie cell and buffers behind a port once it has a new driver.
proc untie {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  $driver disconnect
  set inst [$driver getInst]
  while {1} {
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
      return
    }
    set input [only_input $inst]
    set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    if {$input_net eq "NULL" || [set driver [driver_of $input_net]] eq ""} {
      return
    }
    set inst [$driver getInst]
  }
}

set chain_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index] && [tied_off [$port getNet]]} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
puts "chains to stitch: [llength $chain_ports]"

# CHAINS PER CLOCK
# Every clock but the last gets as few chains as its limit allows, the last
# gets the rest.
set chains_left [llength $chain_ports]
set chain_count {}
foreach clock $scan_clocks {
  set flops [expr {[dict exists $domain_flops $clock] ? [llength [dict get $domain_flops $clock]] : 0}]
  set needed [expr {($flops + $chain_limit - 1) / $chain_limit}]
  if {$clock eq [lindex $scan_clocks end]} {
    set needed $chains_left
  }
  if {$needed > $chains_left || $flops > $needed * $chain_limit} {
    error "$flops flops on $clock do not fit $chains_left chains of $chain_limit"
  }
  dict set chain_count $clock $needed
  set chains_left [expr {$chains_left - $needed}]
}

# ORDER BY LOCATION
# The flops of a clock are cut into strips that run away from the edge with
# the chain ports, two strips for each chain. A chain walks away from that
# edge in one strip and back in the next, so it starts and ends near its ports.
set die [$block getDieArea]
set port_box [[lindex [[$block findBTerm "scan_out\[[lindex $chain_ports 0]\]"] getBPins] 0] getBBox]
if {[$port_box yMax] >= [$die yMax] || [$port_box yMin] <= [$die yMin]} {
  set across 1
  set along 2
  set away [expr {[$port_box yMax] >= [$die yMax] ? "-decreasing" : "-increasing"}]
} else {
  set across 2
  set along 1
  set away [expr {[$port_box xMax] >= [$die xMax] ? "-decreasing" : "-increasing"}]
}
set back [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]

set chains {}
foreach clock $scan_clocks {
  set count [dict get $chain_count $clock]
  set flops {}
  foreach inst [dict get $domain_flops $clock] {
    if {[lsearch -exact $seconds $inst] < 0} {
      lappend flops [list $inst {*}[centre $inst]]
    }
  }
  set positions [lmap flop $flops {lindex $flop $across}]
  set low [tcl::mathfunc::min {*}$positions]
  set high [expr {[tcl::mathfunc::max {*}$positions] + 1}]
  set strips [expr {2 * $count}]
  set strip_width [expr {double($high - $low) / $strips}]
  set walk {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $flops {
      if {int(([lindex $flop $across] - $low) / $strip_width) == $strip} {
        lappend members $flop
      }
    }
    set direction [expr {$strip % 2 ? $back : $away}]
    foreach flop [lsort -integer $direction -index $along $members] {
      set inst [lindex $flop 0]
      lappend walk $inst
      if {[dict exists $second_of $inst]} {
        lappend walk [dict get $second_of $inst]
      }
    }
  }

  set total [llength $walk]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    if {$end < $total && [dict exists $second_of [lindex $walk [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [list $clock [lrange $walk $start [expr {$end - 1}]]]
    set start $end
  }
}

# STITCH
# SDFH holds the inverse of SI on QN, so every stage inverts. A chain of odd
# length ends on an inverter, of even length on a buffer, and the chain as a
# whole shifts true. The output cell also buffers the port.
set listing [open $build/scan_chains.csv w]
puts $listing "chain,scan_in,scan_out,clock,position,instance,inverted"
foreach index $chain_ports chain $chains {
  lassign $chain clock flops
  set length [llength $flops]
  if {$length == 0 || $length > $chain_limit} {
    error "chain $index has $length flops"
  }
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

  set previous $in_net
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    incr position
    puts $listing "$index,scan_in\[$index\],scan_out\[$index\],$clock,$position,[$inst getName],[expr {$position % 2}]"
  }

  if {[llength [$out_net getITerms]] > 1} {
    error "scan_out\[$index\] is tied together with other loads"
  }
  untie $out_net
  set cell_master [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set out_cell [odb::dbInst_create $block [$db findMaster $cell_master] "scan_out_cell_$index"]
  lassign [centre [lindex $flops end]] x y
  $out_cell setLocation $x $y
  $out_cell setPlacementStatus PLACED
  [$out_cell findITerm A] connect $previous
  [$out_cell findITerm Y] connect $out_net
  puts "chain $index: $clock, $length flops"
}
close $listing

global_connect
write_db $build/5_stitch.odb
