set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
open_stage $from

set block [ord::get_db_block]

# PARASITICS
extract_for_timing $from
report_flop_skew
write_stage_reports $from

# REPAIR
# Start cells carry dont_touch from the cone stage, so repair sizes and
# buffers only the new logic and the nets it loads.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design

# A first pass mostly sizes the new cells, and the next ones buffer, so
# setup repair runs again while it still gains. The ECO keeps 5 ps in hand
# rather than the flow's 10, since sign-off has read setup 3 to 6 ps better
# than the flow on every routed layout of both levels.
set eco_setup_margin 5
set worst [get_property [worst_path max slow] slack]
for {set pass 1} {$pass <= 4 && $worst < $eco_setup_margin} {incr pass} {
  repair_timing -setup -setup_margin $eco_setup_margin {*}$::env(ECO_REPAIR_OPTIONS)
  set previous $worst
  set worst [get_property [worst_path max slow] slack]
  puts [format "eco: setup pass %d, worst slack %.1f ps" $pass $worst]
  if {$worst <= $previous} {
    break
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_OPTIONS)

# LEGALIZE
# Repair may still shift a start cell by a site, so every start cell goes
# back to where it stood before the legalizer places the new ones.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] && [dict exists $placed $name]
      && [lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    $inst setLocation {*}[lrange [dict get $placed $name] 1 2]
    incr restored
  }
}
puts "eco: $restored start cells put back"

set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {[$net getWire] eq "NULL"}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $placed $name]
        || [dict get $placed $name] ne [list [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation]]} {
      set changed 1
    }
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
  -output_drc $build/reports/$to.drc.rpt -verbose 1

write_db $build/$to.odb
