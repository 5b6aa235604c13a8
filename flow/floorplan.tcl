source flow/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}
foreach block $blocks {
  read_lef build/$block/$block.lef
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sites, M3, M5 and M7 tracks repeat every 1.728 um across, rows, M2, M4 and M6
# tracks every 4.32 um up. Outlines and block origins on these steps keep every
# pin of a placed block on the tracks of the level above.
set x_step 1.728
set y_step 4.32
set ram_step 2.16

# Rows that end on the die edge put their rails half outside it, where the
# grid drops no vias, so the core stands two rows and eight sites inside.
set margin_x 0.432
set margin_y 0.54

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

# PORTS
proc bus_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  set order [string compare $name_a $name_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -command bus_order $group]
  }
  return $names
}

# Spreads ports evenly over a stretch of one edge, in the order given, taking
# the layers in turn so neighbours sit on different layers.
proc spread_pins {ports side low high layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {double($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

source flow/$level/floorplan.tcl

foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    error "port [$port getName] has no place on the edge"
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SYNCHRONIZERS
# Each first stage takes a flop with a true output, so that its inverter goes
# and the second stage reads it through wire alone. Both stages are then held
# side by side in one row, in their group's region or else at the core centre,
# and the joining net is kept from repair.
set true_flop [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reserved [expr {round(2 * 1.35 * $dbu) + 2 * $site_width}]
set core [$block getCoreArea]
set taken_rows {}

proc input_loads {net} {
  return [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

proc free_spot {rows x y width} {
  global block site_width taken_rows
  set rows [lsort -command [list apply {{y a b} {
    expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}
  }} $y] $rows]
  foreach row $rows {
    set box [$row getBBox]
    if {[dict exists $taken_rows [$row getName]] || $x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set right [expr {$left + $width}]
    set clear 1
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict set taken_rows [$row getName] 1
      return [list $row $left]
    }
  }
  error "no free row near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
}

set synchronizers 0
foreach first [$block getInsts] {
  set name [$first getName]
  if {![string match *.first_stage* $name]} {
    continue
  }

  set output [$first findITerm QN]
  set joining [$output getNet]
  set loads [input_loads $joining]
  if {[llength $loads] == 1 && [string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set inverter [[lindex $loads 0] getInst]
    set joining [[$inverter findITerm Y] getNet]
    set inverted [$output getNet]
    set clock [[$first findITerm CLK] getNet]
    set data [[$first findITerm D] getNet]
    set group [$first getGroup]
    odb::dbInst_destroy $inverter
    odb::dbInst_destroy $first
    odb::dbNet_destroy $inverted
    set first [odb::dbInst_create $block $true_flop $name]
    [$first findITerm CLK] connect $clock
    [$first findITerm D] connect $data
    [$first findITerm Q] connect $joining
    if {$group ne "NULL"} {
      $group addInst $first
    }
  }
  set loads [input_loads $joining]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "$name drives [llength $loads] pins, not one second stage"
  }
  set second [[lindex $loads 0] getInst]
  $joining setDoNotTouch 1

  set group [$first getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set area [lindex [[$group getRegion] getBoundaries] 0]
  } else {
    set area $core
  }
  set x [expr {([$area xMin] + [$area xMax]) / 2}]
  set y [expr {([$area yMin] + [$area yMax]) / 2}]
  lassign [free_spot [$block getRows] $x $y $reserved] row left
  set bottom [[$row getBBox] yMin]
  foreach inst [list $first $second] offset [list 0 [$true_flop getWidth]] {
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$left + $offset}] $bottom
    $inst setPlacementStatus FIRM
  }
  puts [format "synchronizer %s: %s and %s at (%.3f, %.3f)" $name [[$first getMaster] getName] \
    [[$second getMaster] getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
  incr synchronizers
}
puts "synchronizers placed: $synchronizers"

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
