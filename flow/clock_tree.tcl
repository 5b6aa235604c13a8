set corners {slow fast}
source flow/load.tcl
open_stage 6_placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and
# M6, where it is nearer 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would give the RAMs and the slices a macro tree of their
# own, clocked well ahead of the flops. Their clock pins come off the net for
# the build. The RAMs then go onto the register tree, and a level with blocks
# gives them a trunk of its own.
set ram_clock {}
set block_clock {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $rams $master] >= 0} {
    set pin [$inst findITerm clk]
    dict set ram_clock $inst [$pin getNet]
    $pin disconnect
  } elseif {[lsearch -exact $blocks $master] >= 0} {
    set pin [$inst findITerm $block_clock_pin]
    dict set block_clock $inst [$pin getNet]
    $pin disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Leaf buffers under a net: those that drive flops alone. Clock gates are
# clocked early for the tree behind them, so their leaves are no guide.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_tree_buffer $inst] || [set below [output_net $inst]] eq "NULL"} {
      continue
    }
    set inner [tree_leaves $below]
    if {[llength $inner] > 0} {
      lappend leaves {*}$inner
      continue
    }
    set flops 0
    set others 0
    foreach load [$below getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Each RAM clock pin (25 fF, as much as fifty flops) gets a buffer of its own
# beside it, fed from the net that feeds the nearest leaf, so the RAM is
# clocked at the same level as the registers around it.
dict for {ram net} $ram_clock {
  set pin_box [[$ram findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [tree_leaves $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no register leaf under [$net getName] for [$ram getName]"
  }
  set feed ""
  foreach pin [$nearest getITerms] {
    if {[$pin isInputSignal]} {
      set feed [$pin getNet]
    }
  }
  [$ram findITerm clk] connect $feed
  set side [expr {[$pin_box xMin] > [lindex [$ram getLocation] 0] ? 1 : -1}]
  set location [list [expr {double($x) / $dbu + $side * ($macro_halo + 1.0)}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins [$ram getName]/clk] \
    -location $location -buffer_name clkbuf_ram -net_name clk_ram
  puts [format "%s clocked beside its pin from the feed of %s, %.1f um away" [$ram getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
}

if {[dict size $block_clock] > 0} {
  source flow/$level/trunk.tcl
}

# PORT BUDGETS
# The budgets count from the mean register arrival, which the SDC reads
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_flop_skew

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
# Hold repair left alone also pads ends that meet the margin narrowly; at the
# top that put three buffers on copy outputs that met hold by 14 ps at the
# fast corner, on nets that toggle in the power virus.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only
cut_hold_buffers $hold_cut_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_flop_skew
write_stage_reports 7_clock

write_db $build/7_clock.odb
