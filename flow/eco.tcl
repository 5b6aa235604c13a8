set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
open_stage final
file mkdir $build/eco $build/reports/eco

set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction where a run has left one, else the flow's.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_name {slow SS fast FF}
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  puts "parasitics from $spef_dir"
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/[dict get $spef_name $corner].spef
  }
} else {
  extract_for_timing eco/start
}
report_flop_skew
write_stage_reports eco/start

# BEFORE
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set wiring {}
foreach net [$block getNets] {
  dict set wiring [$net getName] [pins_of $net]
}

# EDITS
# ECO_EDITS names a script of hand edits (sizing, buffers, spare cells).
# Timing repair follows in every round, to the flow's own margins.
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && [file exists $::env(ECO_EDITS)]} {
  puts "edits from $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
}
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
# Cells that kept their master and place are locked, so only new and
# resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed, moved or were resized loses its wires.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [dict size $moved] cells new, moved or resized, $touched nets to route again"

# ROUTE
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco/route.drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build/reports/eco/final.drc.rpt

write_db $build/eco/final.odb
write_def $build/eco/final.def
write_verilog $build/eco/final.v

# TIMING
extract_for_timing eco/final
report_flop_skew
write_stage_reports eco/final
