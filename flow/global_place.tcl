source flow/load.tcl
open_stage 3_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD ROOM
# Every RAM input needs a few hold buffers next to its pin. A half-density
# strip in front of each RAM's pin edge keeps room for them through global
# placement. The strips go again afterwards, since the legalizer would count
# the tap cells inside them as misplaced.
set strips {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $rams [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set near [expr {round(($macro_halo + 1.0) * $dbu)}]
  set far [expr {round(($macro_halo + 1.0 + $hold_room) * $dbu)}]
  if {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2} {
    set x_low [expr {[$box xMax] + $near}]
    set x_high [expr {[$box xMax] + $far}]
  } else {
    set x_low [expr {[$box xMin] - $far}]
    set x_high [expr {[$box xMin] - $near}]
  }
  set strip [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
  $strip setMaxDensity 50
  lappend strips $strip
}

# CLOCK GATES
# The tree puts each clock gate at the root of its branch, so its clock
# arrives well before the registers' mean, against which the ports' budgets
# count. With ideal clocks the gates' enable paths looked easy, and placement
# spread their logic; after the tree they were the level's worst setup paths.
# Where the level sets a lead, the gates' clock pins take it here.
if {[info exists gate_clock_lead]} {
  set pins {}
  foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell ne "" && [get_property $cell is_clock_gate]} {
      lappend pins [get_pins [get_full_name $inst]/CLK]
    }
  }
  set_clock_latency [expr {-$gate_clock_lead}] $pins
  puts "clock gates led by $gate_clock_lead ps at placement: [llength $pins]"
}
global_placement -timing_driven -density $place_density

foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

report_design_area
write_db $build/4_global.odb
