source flow/load.tcl
open_stage eco_0_start

set block [ord::get_db_block]
set db [ord::get_db]
source $build/eco_cones.data

# LOOKUP
# Registers and macros by their RTL name, without the flop type that synthesis
# appends and without the escapes of the database.
set by_key {}
foreach inst [$block getInsts] {
  dict set by_key [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] $inst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance_of {key} {
  global by_key
  if {![dict exists $by_key $key]} {
    error "eco: no instance $key in the start database"
  }
  return [dict get $by_key $key]
}

# An input port is taken behind its port buffer, which keeps the port's load.
proc net_of {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      set net [[[instance_of $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# START
remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
global_route -start_incremental

# NEW REGISTERS
# Scan twins from the start, as the layout's own swap gives them.
set new_insts {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master clock pins
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] [escaped $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend new_insts $inst
  lappend new_registers [list $inst $clock]
}

# NEW CELLS
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend new_insts $inst
}

# ENDPOINTS
set old_nets {}
set changed_nets {}
foreach entry $eco_endpoints {
  lassign $entry key pin reference
  set iterm [[instance_of $key] findITerm $pin]
  lappend old_nets [$iterm getNet]
  dict set changed_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [net_of $reference]
}

# DEAD CELLS
# Cells whose outputs no longer reach a load are removed, back to registers.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set emptied {}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isBlock] || [[$driver getMaster] isSequential]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads [$iterm getNet]]} {
      set live 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} {
    continue
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  lappend emptied [$net getName]
  lappend pending {*}$inputs
}
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] released cells removed"
set removed_names [lsort [lmap entry $removed {lindex $entry 0}]]
if {$removed_names ne [lsort $eco_dead]} {
  error "eco: the removed cells differ from the count's list"
}

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, new cells
# included, and the legalizer then moves only new cells.
proc pin_points {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $positions [$neighbour getName]]} {
        lappend points [dict get $positions [$neighbour getName]]
      } elseif {[$neighbour isPlaced]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set positions {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set points [pin_points $inst $positions]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  if {![dict exists $positions [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $positions [$inst getName]]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCK
# A new register hangs on the nearest leaf of the tree that its clock feeds
# ungated, or on its clock gate's own net. A leaf takes at most four new
# registers, since each one delays the leaf's other sinks and eats the hold
# margin of the paths into them.
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources [$net getName]]} {
    return [dict get $clock_sources [$net getName]]
  }
  set source NULL
  foreach port [$net getBTerms] {
    set source [list port [$port getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]] || [string match INV* [[$driver getMaster] getName]]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      } else {
        set source [list gate [$driver getName]]
      }
    }
  }
  dict set clock_sources [$net getName] $source
  return $source
}

set clock_sources {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $net [clock_source $net] {*}[[$iterm getInst] getLocation]]
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaf_added {}
foreach entry $new_registers {
  lassign $entry inst clock
  lassign $clock kind name
  if {$kind eq "port"} {
    set wanted [list port $name]
  } else {
    set wanted [list gate [[instance_of $name] getName]]
  }
  set best ""
  foreach {leaf_name leaf} $leaves {
    lassign $leaf net source x y
    if {$source ne $wanted || ([dict exists $leaf_added $leaf_name] && [dict get $leaf_added $leaf_name] >= 4)} {
      continue
    }
    set gap [distance [$inst getLocation] [list $x $y]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $wanted for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_added [$best getName]
  puts "eco: [$inst getName] on [$best getName], [expr {$best_gap / 1000.0}] um from its buffer"
}

# SCAN
# A new flop enters its chain just ahead of the nearest flop of its clock,
# taking that flop's scan input and enable.
set chains {}
set listing [open $build/eco_0_scan_chains.csv]
gets $listing header
while {[gets $listing line] >= 0} {
  lappend chains [split $line ,]
}
close $listing

foreach entry $new_registers {
  lassign $entry inst clock
  set best ""
  foreach row $chains {
    lassign $row chain scan_in scan_out chain_clock position name
    if {$chain_clock ne [lindex $clock 1]} {
      continue
    }
    set neighbour [$block findInst $name]
    set gap [distance [$inst getLocation] [$neighbour getLocation]]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  lassign $best chain scan_in scan_out chain_clock position name
  set neighbour [$block findInst $name]
  set scan_input [$neighbour findITerm SI]
  set scan_net [$scan_input getNet]
  dict set changed_nets [$scan_net getName] 1
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]

  set renumbered {}
  foreach row $chains {
    lassign $row row_chain row_in row_out row_clock row_position row_name
    if {$row_chain == $chain && $row_position >= $position} {
      if {$row_position == $position} {
        lappend renumbered [list $chain $scan_in $scan_out $chain_clock $position [$inst getName] [expr {$position % 2}]]
      }
      incr row_position
      set row [list $row_chain $row_in $row_out $row_clock $row_position $row_name [expr {$row_position % 2}]]
    }
    lappend renumbered $row
  }
  set chains $renumbered
  puts "eco: [$inst getName] enters chain $chain at $position"
}

# Each flop inverts, and a chain ends on an inverter or a buffer so that it
# shifts true. A chain that took an odd number of new flops gets one more
# inverter in front of the cell that drives its port.
set added {}
foreach entry $new_registers {
  foreach row $chains {
    if {[lindex $row 5] eq [[lindex $entry 0] getName]} {
      dict incr added [lindex $row 0]
    }
  }
}
foreach chain [dict keys $added] {
  if {[dict get $added $chain] % 2 == 0} {
    continue
  }
  set out_cell ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_cell [$iterm getInst]
    }
  }
  set input [$out_cell findITerm A]
  set chain_net [$input getNet]
  dict set changed_nets [$chain_net getName] 1
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "eco_scan_invert_$chain"]
  set inverted [odb::dbNet_create $block "eco_scan_inverted_$chain"]
  [$inverter findITerm A] connect $chain_net
  $input disconnect
  $input connect $inverted
  [$inverter findITerm Y] connect $inverted
  $inverter setLocation {*}[$out_cell getLocation]
  $inverter setPlacementStatus PLACED
  lappend new_insts $inverter
  puts "eco: chain $chain took [dict get $added $chain] new flops and an inverter at its end"
}

set listing [open $build/scan_chains.csv w]
puts $listing $header
foreach row $chains {
  puts $listing [join $row ,]
}
close $listing

# SECOND LEGALIZATION
# For the chain inverters, with every start cell held again.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Nets that lost or gained a pin lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {[$net getWire] eq "NULL"}]
  foreach iterm [$net getITerms] {
    if {![dict exists $start_insts [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {[dict exists $changed_nets [$net getName]]} {
    set changed 1
  }
  if {$changed && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $touched nets to route"

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_1_cones.drc.rpt -verbose 1

# Start cells, and nets that only join start cells, are kept from here on,
# by repair and by the legalizer, so that repair works on the new logic alone.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set kept 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_insts [[$iterm getInst] getName]]} {
      set kept 0
    }
  }
  $net setDoNotTouch $kept
}

set listing [open $build/reports/eco_removed.txt w]
foreach entry $removed {
  puts $listing [join $entry " "]
}
close $listing
write_db $build/eco_1_cones.odb
