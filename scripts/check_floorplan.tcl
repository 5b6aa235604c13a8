set level $::env(LEVEL)
set stage 6_placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database build/$level/$stage.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
source flow/$level/setup.tcl
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
set utilization_target 0.56
set utilization_tolerance 0.01
set chain_limit_target 300
set channel_limit 8.0
set upright {R0 MY MX R180}
set synchronizer_bound 5.0               ;# um between the stages' cell centres
set synchronizer_count [dict get {mgb_slice 0 hollow_mgb 4} $level]

# SPARES USED
# An ECO layout names the spare cells that it took. They are judged as logic,
# and every other spare must still be whole, tied and open.
set spares_used {}
if {[info exists ::env(SPARES_USED)]} {
  set source [open $::env(SPARES_USED)]
  set spares_used [split [string trim [read $source]] "\n"]
  close $source
}

proc package_value {name} {
  set source [open rtl/common/mgb_pkg.sv]
  set text [read $source]
  close $source
  if {![regexp "localparam int $name = (\\d+);" $text -> value]} {
    error "$name is not in the package"
  }
  return $value
}

proc locked_top_layer {level} {
  set source [open signoff/$level.limits.toml]
  set text [read $source]
  close $source
  if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $text -> layer]} {
    error "no routing top_layer in signoff/$level.limits.toml"
  }
  return $layer
}

set passed 0
set failed 0
proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc side_of {port} {
  global die
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}

proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_layer {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$stage eq "1_floorplan"} {

  # UTILIZATION
  if {$level eq "mgb_slice"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set measured [expr {$area / $core_area}]
    check utilization [expr {abs($measured - $utilization_target) <= $utilization_tolerance}] \
      [format "%.1f%% (target %.0f%%)" [expr {100 * $measured}] [expr {100 * $utilization_target}]]
    check "utilization setting" [expr {$utilization == $utilization_target}] $utilization
  }
  check "chain limit setting" [expr {$chain_limit <= $chain_limit_target}] $chain_limit

  # MACROS
  set grid [$tech getManufacturingGrid]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    check "orientation $name" [expr {[lsearch -exact $upright $orient] >= 0}] $orient
    check "on grid $name" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    check "inside die $name" [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    check "fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    set halo [$inst getHalo]
    set wanted [expr {round($macro_halo * $dbu)}]
    check "halo $name" [expr {$halo ne "NULL" && [$halo xMin] >= $wanted && [$halo yMin] >= $wanted
                               && [$halo xMax] >= $wanted && [$halo yMax] >= $wanted}]
  }

  # RAMS FACE THE LOGIC
  # In front of a RAM's pin edge lies neither the die edge nor another block.
  foreach inst $macros {
    if {[lsearch -exact $rams [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set room [expr {round($hold_room * $dbu)}]
    if {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2} {
      set front [list [$box xMax] [expr {[$box xMax] + $room}]]
    } else {
      set front [list [expr {[$box xMin] - $room}] [$box xMin]]
    }
    set blocked [expr {[lindex $front 0] < [$die xMin] || [lindex $front 1] > [$die xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] > [lindex $front 0] && [$other_box xMin] < [lindex $front 1]
          && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        set blocked 1
      }
    }
    check "pins face the logic [$inst getName]" [expr {!$blocked}]
    if {$level eq "mgb_slice"} {
      check "side column [$inst getName]" [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]}]
    }
  }

  # SLICES
  if {$level eq "hollow_mgb"} {
    set row {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "mgb_slice"} {
        continue
      }
      regexp {(\d+)$} [$inst getName] -> number
      set wanted [expr {$number < 4 ? "R0" : "MX"}]
      check "slice orientation [$inst getName]" [expr {[$inst getOrient] eq $wanted}] [$inst getOrient]
      dict lappend row [expr {$number < 4}] [$inst getBBox]
      set slice_box($number) [$inst getBBox]
    }
    dict for {north boxes} $row {
      set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
      for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes [expr {$index - 1}]] xMax]}]
        check "channel [expr {$north ? "north" : "south"}] $index" \
          [expr {$gap >= 0 && $gap <= $channel_limit * $dbu}] "[microns $gap] um"
      }
    }
  }

  # PINS
  set vertical {}
  set horizontal {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend vertical [$layer getName]
      } else {
        lappend horizontal [$layer getName]
      }
    }
  }
  set top_layer [locked_top_layer $level]
  set slice_chains [package_value SLICE_SCAN_CHAINS]
  set slice_bits [expr {[package_value SLICES] * $slice_chains}]
  set unplaced 0
  set wrong_side {}
  set wrong_layer {}
  set buses {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$port getBPins]] == 0} {
      incr unplaced
      continue
    }
    set side [side_of $port]
    lassign [pin_centre $port] x y
    if {$level eq "mgb_slice"} {
      set wanted [expr {[regexp {^(copy_|scan_)} $name] ? "north" : "south"}]
    } elseif {[regexp {^copy(\d)_} $name -> number]
              || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < $slice_bits
                  && [set number [expr {$bit / $slice_chains}]] >= 0)} {
      set wanted [expr {$number < 4 ? "north" : "south"}]
      if {$x < [$slice_box($number) xMin] || $x > [$slice_box($number) xMax]} {
        lappend wrong_side "$name (not over slice $number)"
      }
    } elseif {$name eq "core_clk"} {
      set wanted north
      if {$x < [$slice_box(1) xMax] || $x > [$slice_box(2) xMin]} {
        lappend wrong_side "$name (not over the slice 1-2 channel)"
      }
    } elseif {[regexp {^(in_|core_rst_n)} $name]
              || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit > $slice_bits)} {
      set wanted west
    } else {
      set wanted east
    }
    if {$side ne $wanted} {
      lappend wrong_side "$name ($side)"
    }
    set layer [pin_layer $port]
    set allowed [expr {$side in {north south} ? $vertical : $horizontal}]
    if {[lsearch -exact $allowed $layer] < 0 || [layer_number $layer] > [layer_number $top_layer]} {
      lappend wrong_layer "$name ($layer)"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit [expr {$side in {north south} ? $x : $y}]]
    }
  }
  check "ports placed" [expr {$unplaced == 0}] "$unplaced unplaced"
  check "pin sides" [expr {[llength $wrong_side] == 0}] [lrange $wrong_side 0 4]
  check "pin layers" [expr {[llength $wrong_layer] == 0}] "[lrange $wrong_layer 0 4] (top layer $top_layer)"
  set disordered {}
  dict for {bus bits} $buses {
    set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
      lappend disordered $bus
    }
  }
  if {$level eq "hollow_mgb"} {
    # scan_in and scan_out are split between the slices and the east and west edges
    set disordered [lsearch -all -inline -not -regexp $disordered {^scan_(in|out)$}]
  }
  check "bus order" [expr {[llength $disordered] == 0}] [lrange $disordered 0 4]

  # ROUTING LAYERS
  set flow_top [lindex [split $signal_layers -] end]
  check "signal layers" [expr {$flow_top eq $top_layer}] "flow $signal_layers, locked top $top_layer"
}

if {$stage eq "6_placed"} {

  # PLACEMENT
  set unplaced 0
  set in_halo {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE"} {
      incr unplaced
    }
  }
  foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    set box [$macro getBBox]
    set x_low [expr {[$box xMin] - [$halo xMin]}]
    set y_low [expr {[$box yMin] - [$halo yMin]}]
    set x_high [expr {[$box xMax] + [$halo xMax]}]
    set y_high [expr {[$box yMax] + [$halo yMax]}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
        lappend in_halo [$inst getName]
      }
    }
  }
  check "all placed" [expr {$unplaced == 0}] "$unplaced unplaced"
  check "halos clear" [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells [lrange $in_halo 0 2]"

  # SCAN
  # ASAP7 buffers and inverters, clock inverters included.
  proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
  }

  proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
  }

  # Loads of a net through buffers and inverters, with the parity of the
  # inverters passed.
  proc loads_of {net {parity 0}} {
    set loads {}
    foreach port [$net getBTerms] {
      lappend loads [list port $port $parity]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set flip [is_inverter $inst]
            lappend loads {*}[loads_of [$pin getNet] [expr {$parity ^ $flip}]]
          }
        }
      } else {
        lappend loads [list pin $iterm $parity]
      }
    }
    return $loads
  }

  proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
      foreach port [$net getBTerms] {
        return [list port $port]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {[is_buffer $inst]} {
        set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        return [list pin $driver]
      }
    }
    return ""
  }

  proc clock_of {inst} {
    lassign [driver_through_buffers [[$inst findITerm CLK] getNet]] kind object
    return [expr {$kind eq "port" ? [$object getName] : ""}]
  }

  # Spare flops hold SE low and stay off the chains.
  set scan_flops {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && (![string match spare_* [$inst getName]] || [$inst getName] in $spares_used)} {
      lappend scan_flops $inst
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    }
  }

  # Scan enable reaches every scan flop and clock gate.
  set enabled {}
  foreach load [loads_of [[$block findBTerm scan_en] getNet]] {
    lassign $load kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"} {
      dict set enabled [[$object getInst] getName] 1
    }
  }
  set missing [lmap inst [concat $scan_flops $gates] {expr {[dict exists $enabled [$inst getName]] ? [continue] : [$inst getName]}}]
  check "scan enable" [expr {[llength $missing] == 0}] "[llength $missing] SE pins off scan_en [lrange $missing 0 2]"

  # Chains, traced from each scan input along SI pins.
  set expected [expr {$level eq "mgb_slice" ? [package_value SLICE_SCAN_CHAINS] : [package_value TOP_SCAN_CHAINS]}]
  set first_bit [expr {$level eq "mgb_slice" ? 0 : [package_value SLICES] * [package_value SLICE_SCAN_CHAINS]}]
  set on_chain {}
  set chains 0
  for {set bit $first_bit} {$bit < $first_bit + $expected} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL"} {
      check "chain $bit" 0 "no scan_in\[$bit\]"
      continue
    }
    set net [$port getNet]
    set parity 0
    set flops {}
    set end ""
    set end_parity 1
    while {1} {
      set next ""
      foreach load [loads_of $net $parity] {
        lassign $load kind object load_parity
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          set next [$object getInst]
          set parity [expr {$load_parity ^ 1}]
        } elseif {$kind eq "port" && [string match scan_out* [$object getName]]} {
          set end [$object getName]
          set end_parity $load_parity
        }
      }
      if {$next eq "" || [dict exists $on_chain [$next getName]] || [llength $flops] > 2 * $chain_limit_target} {
        break
      }
      lappend flops $next
      dict set on_chain [$next getName] $bit
      set net [[$next findITerm QN] getNet]
    }
    incr chains
    set clocks [lsort -unique [lmap flop $flops {clock_of $flop}]]
    set wanted_clock [expr {$level eq "hollow_mgb" && $bit == $first_bit ? "reg_clk" : "core_clk"}]
    set last [lindex $flops end]
    set feeder [expr {$last eq "" ? "" : [driver_through_buffers [[$last findITerm D] getNet]]}]
    set first_stage [expr {[lindex $feeder 0] eq "pin" && [string match SDF* [[[[lindex $feeder 1] getInst] getMaster] getName]]
                           && [clock_of [[lindex $feeder 1] getInst]] ne [clock_of $last]}]
    check "chain $bit" [expr {[llength $flops] > 0 && [llength $flops] <= $chain_limit_target
                              && $end eq "scan_out\[$bit\]" && $end_parity == 0
                              && $clocks eq [list $wanted_clock] && !$first_stage}] \
      "[llength $flops] flops, clock $clocks, ends at '$end', last flop a synchronizer first stage: $first_stage"
  }
  check "chain count" [expr {$chains == $expected}] "$chains of $expected"
  set loose [lmap flop $scan_flops {expr {[dict exists $on_chain [$flop getName]] ? [continue] : [$flop getName]}}]
  check "every scan flop on a chain" [expr {[llength $loose] == 0}] "[llength $loose] off [lrange $loose 0 2]"

  # Reset synchronizers stay plain flops.
  if {$level eq "hollow_mgb"} {
    set scanned {}
    foreach port {core_rst_n reg_rst_n} {
      foreach load [loads_of [[$block findBTerm $port] getNet]] {
        lassign $load kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "D" && [string match SDF* [[[$object getInst] getMaster] getName]]} {
          lappend scanned [[$object getInst] getName]
        }
      }
    }
    check "reset synchronizers off the chains" [expr {[llength $scanned] == 0}] $scanned
  }
}

# SYNCHRONIZERS
# At every stage both flops of each synchronizer lie together, joined by a net
# that holds their two pins and nothing else. Both take the same clock edge:
# the tree can put the two stages on different leaf nets, so each clock pin is
# traced back through the tree's buffers and inverters to its port or gate.
proc clock_source {pin} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return "[[lindex $ports 0] getName] [expr {$inversions % 2}]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] [expr {$inversions % 2}]"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      return "[$inst getName] without input A"
    }
  }
  return "deeper than 64 cells"
}

set synchronizers 0
foreach first [$block getInsts] {
  set name [$first getName]
  if {![string match *.first_stage* $name]} {
    continue
  }
  incr synchronizers
  set output [$first findITerm Q]
  if {$output eq "NULL"} {
    set output [$first findITerm QN]
  }
  set joining [$output getNet]
  set pins [$joining getITerms]
  set loads [lmap pin $pins {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set second [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  set wire_only [expr {$second ne "" && [llength $pins] == 2 && [llength [$joining getBTerms]] == 0
                       && [[[lindex $loads 0] getMTerm] getName] eq "D"
                       && [clock_source [$second findITerm CLK]] eq [clock_source [$first findITerm CLK]]}]
  set distance inf
  if {$second ne ""} {
    set a [$first getBBox]
    set b [$second getBBox]
    set distance [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax]))
                         + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / $dbu}]
  }
  check "synchronizer $name" [expr {$wire_only && $distance <= $synchronizer_bound}] \
    [format "stages %s um apart (bound %.1f), joining net of %d pins, wire only: %d" \
      [expr {$distance eq "inf" ? "-" : [format %.3f $distance]}] $synchronizer_bound [llength $pins] $wire_only]
}
check "synchronizer count" [expr {$synchronizers == $synchronizer_count}] "$synchronizers of $synchronizer_count"

# SPARES
# Groups by name (spare_N_...), each with its full set of cells, fixed, every
# input held by a spare tie cell, outputs open, and the flops clocked with
# scan enable low and free of dont_touch. Reach is measured from each
# standard cell's centre to the nearest group's outline.
if {$stage in {6_placed final}} {
  set spare_cap [dict get {mgb_slice 0.02 hollow_mgb 0.03} $level]
  set reach_limit [dict get {mgb_slice 15.0 hollow_mgb 30.0} $level]
  set strip_limit 50.0

  proc standard_cell {master} {
    set type [$master getType]
    return [expr {![$master isBlock] && [string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
  }

  proc driver_master {net} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        return "[[$pin getInst] getName] [[[$pin getInst] getMaster] getName]"
      }
    }
    return ""
  }

  set wanted {}
  foreach name [concat $spare_cells [list $spare_tie_high $spare_tie_low]] {
    dict incr wanted $name
  }
  set group_box {}
  set group_masters {}
  set group_flops {}
  set loose {}
  set untied {}
  set driven {}
  set held_flops {}
  set unclocked {}
  set spare_area 0.0
  set cell_area 0.0
  set cell_points {}
  set used_by_group {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      set cell_area [expr {$cell_area + $area}]
      lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    if {[dict exists $group_box $number]} {
      lassign [dict get $group_box $number] x_low y_low x_high y_high
      dict set group_box $number [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
      dict set group_box $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict lappend group_masters $number [$master getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose [$inst getName]
    }
    if {[$inst getName] in $spares_used} {
      dict lappend used_by_group $number [$inst getName]
      continue
    }
    set flop [string match SDF* [$master getName]]
    if {$flop} {
      dict incr group_flops $number
      if {[$inst isDoNotTouch]} {
        lappend held_flops [$inst getName]
      }
      if {[clock_source [$inst findITerm CLK]] in {unconnected undriven}} {
        lappend unclocked [$inst getName]
      }
    }
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ne "SIGNAL" || ($flop && [[$pin getMTerm] getName] eq "CLK")} {
        continue
      }
      if {[$pin isInputSignal]} {
        set tie [lindex [driver_master [$pin getNet]] 1]
        set level_wanted [expr {[[$pin getMTerm] getName] eq "SE" ? $spare_tie_low : "$spare_tie_high $spare_tie_low"}]
        if {[lsearch -exact $level_wanted $tie] < 0 || ![string match spare_* [lindex [driver_master [$pin getNet]] 0]]} {
          lappend untied "[$inst getName]/[[$pin getMTerm] getName]"
        }
      } elseif {[$pin isOutputSignal] && ![regexp {^TIE} [$master getName]]} {
        set net [$pin getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend driven "[$inst getName]/[[$pin getMTerm] getName]"
        }
      }
    }
  }

  set incomplete {}
  dict for {number masters} $group_masters {
    set counts {}
    foreach name $masters {
      dict incr counts $name
    }
    set expected $wanted
    if {[dict exists $group_flops $number]} {
      foreach name $spare_flop {
        dict incr expected $name
      }
    }
    if {[lsort -stride 2 -index 0 $counts] ne [lsort -stride 2 -index 0 $expected]} {
      lappend incomplete spare_$number
    }
  }
  if {[llength $spares_used] > 0} {
    set found [concat {*}[dict values $used_by_group]]
    set missing [lmap name $spares_used {expr {$name in $found ? [continue] : $name}}]
    check "spares used" [expr {[llength $missing] == 0}] \
      "[llength $found] cells in [dict size $used_by_group] groups: $found; not found: $missing"
    set kinds {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> kind] && [$inst getName] ni $spares_used && $kind ni {tie}} {
        dict incr kinds $kind
      }
    }
    puts "spares remaining: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
  }
  set full [dict size $group_flops]
  check "spare groups" [expr {[dict size $group_box] > 0 && [llength $incomplete] == 0}] \
    "[dict size $group_box] groups, $full with flops, incomplete: [lrange $incomplete 0 2]"
  check "spares fixed" [expr {[llength $loose] == 0}] "[llength $loose] not fixed [lrange $loose 0 2]"
  check "spare inputs tied" [expr {[llength $untied] == 0}] "[llength $untied] [lrange $untied 0 2]"
  check "spare outputs open" [expr {[llength $driven] == 0}] "[llength $driven] [lrange $driven 0 2]"
  check "spare flops clocked" [expr {[llength $unclocked] == 0}] "[llength $unclocked] [lrange $unclocked 0 2]"
  check "spare flops free of dont_touch" [expr {[llength $held_flops] == 0}] "[llength $held_flops] [lrange $held_flops 0 2]"
  set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 1.0}]
  check "spare area" [expr {$share <= $spare_cap}] [format "%.1f um2, %.2f%% of %.1f um2 of standard cells (cap %.0f%%)" \
    $spare_area [expr {100 * $share}] $cell_area [expr {100 * $spare_cap}]]

  # The slice's outline was sized with room for the spares (floorplan
  # properties), so its starting utilization counts the spares placed.
  set planned [odb::dbDoubleProperty_find $block cell_area_um2]
  if {$level eq "mgb_slice"} {
    set macro_area 0.0
    foreach inst $macros {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$planned eq "NULL"} {
      check "starting utilization with spares" 0 "no cell_area_um2 in the database"
    } else {
      set measured [expr {([$planned getValue] + $spare_area + $macro_area) / $core_area}]
      check "starting utilization with spares" [expr {abs($measured - $utilization_target) <= $utilization_tolerance}] \
        [format "%.2f%% (target %.0f%%)" [expr {100 * $measured}] [expr {100 * $utilization_target}]]
    }
  }

  # Regions: the slice is one. At the top the slices' outline gives the bay
  # (west), the register interface (east), the spine band between the slice
  # rows, the pin strips north and south of them, and the channels.
  set slice_boxes [lmap inst $macros {expr {[lsearch -exact $blocks [[$inst getMaster] getName]] >= 0 ? [$inst getBBox] : [continue]}}]
  if {[llength $slice_boxes] > 0} {
    set west [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set band_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]]
    set band_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]]
    set south_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
    set north_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
  }
  proc region_of {x y} {
    global slice_boxes west east band_low band_high south_edge north_edge
    if {[llength $slice_boxes] == 0} {
      return slice
    } elseif {$x < $west} {
      return bay
    } elseif {$x > $east} {
      return "register interface"
    } elseif {$y >= $band_low && $y <= $band_high} {
      return "spine band"
    } elseif {$y < $south_edge} {
      return "south strip"
    } elseif {$y > $north_edge} {
      return "north strip"
    }
    return channel
  }

  set worst {}
  foreach point $cell_points {
    lassign $point x y name
    set region [region_of $x $y]
    if {$region ni {slice bay "register interface" "spine band"}} {
      continue
    }
    set best inf
    dict for {number box} $group_box {
      lassign $box x_low y_low x_high y_high
      set distance [expr {($x < $x_low ? $x_low - $x : ($x > $x_high ? $x - $x_high : 0))
                          + ($y < $y_low ? $y_low - $y : ($y > $y_high ? $y - $y_high : 0))}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {![dict exists $worst $region] || $best > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $best $name]
    }
  }
  foreach region {slice bay "spine band" "register interface"} {
    if {![dict exists $worst $region]} {
      continue
    }
    lassign [dict get $worst $region] distance name
    set distance [expr {$distance eq "inf" ? $distance : $distance / double($dbu)}]
    check "spare reach $region" [expr {$distance <= $reach_limit}] \
      [format "worst %s um at %s (limit %.0f um)" $distance $name $reach_limit]
  }

  # Along each pin strip, the longest stretch without a group, the strip's
  # ends included.
  if {[llength $slice_boxes] > 0} {
    foreach strip {"south strip" "north strip"} {
      set centres {}
      set with_flops 0
      dict for {number box} $group_box {
        lassign $box x_low y_low x_high y_high
        if {[region_of [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] eq $strip} {
          lappend centres [expr {($x_low + $x_high) / 2}]
          if {[dict exists $group_flops $number]} {
            incr with_flops
          }
        }
      }
      set longest [expr {$east - $west}]
      if {[llength $centres] > 0} {
        set centres [lsort -integer $centres]
        set longest [expr {max([lindex $centres 0] - $west, $east - [lindex $centres end])}]
        for {set index 1} {$index < [llength $centres]} {incr index} {
          set longest [expr {max($longest, [lindex $centres $index] - [lindex $centres [expr {$index - 1}]])}]
        }
      }
      check "spare spacing $strip" [expr {$longest <= $strip_limit * $dbu && $with_flops == 0}] \
        [format "%d groups, %d with flops, longest stretch without one %.3f um (limit %.0f um)" \
          [llength $centres] $with_flops [microns $longest] $strip_limit]
    }
    set in_channel {}
    dict for {number box} $group_box {
      lassign $box x_low y_low x_high y_high
      if {[region_of [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] eq "channel"} {
        lappend in_channel spare_$number
      }
    }
    check "no spares in channels" [expr {[llength $in_channel] == 0}] $in_channel
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
