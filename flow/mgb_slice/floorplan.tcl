# AREA
set ram_of {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set ram_of [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach name $rams {
  if {![dict exists $ram_of $name]} {
    error "no instance of $name in the netlist"
  }
}
set head [dict get $ram_of fakeram_256x64]
set node [dict get $ram_of fakeram_256x128]
set template [dict get $ram_of fakeram7_64x256]

# SPARE ROOM
# The spare groups are placed after the scan swap. The outline keeps room for
# them at their cap of the synthesized cell area, and the floorplan check
# measures the utilization again with the groups as placed.
set spare_area [expr {$spare_area_cap * $cell_area}]
odb::dbDoubleProperty_create $block cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block spare_room_um2 $spare_area

# OUTLINE
# Square unless the east column, head RAM under template RAM, needs more height.
# The width is rounded down, so the utilization lands at or just above the
# target and never costs a column of sites over it.
set core_area [expr {($cell_area + $spare_area + $macro_area) / $utilization}]
set column [expr {[height_of $head] + [height_of $template] + 4 * $macro_halo}]
set height [snap [expr {max(sqrt($core_area), $column) + 2 * $margin_y}] $y_step]
set width [format %.3f [expr {floor(($core_area / ($height - 2 * $margin_y) + 2 * $margin_x) / $x_step + 1e-6) * $x_step}]]
set core_low_x $margin_x
set core_low_y $margin_y
set core_high_x [expr {$width - $margin_x}]
set core_high_y [expr {$height - $margin_y}]
puts [format "outline %.3f x %.3f um, cells %.0f um2, spare room %.0f um2, RAMs %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $spare_area $macro_area \
  [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_high_x - $core_low_x) / ($core_high_y - $core_low_y)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_low_x $core_low_y $core_high_x $core_high_y] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# The header climbs from the spine edge (south) to the copy ports (north):
# chain heads at the spine, templates at the outer edge, both in the east
# column with their pins facing west. The node RAM fills the west column,
# mirrored so its pins face east, and its walk loop closes along that edge.
set node_y [expr {floor(($height - [height_of $node]) / 2 / $ram_step) * $ram_step}]
place_macro -macro_name [$node getName] -location [list $core_low_x $node_y] -orientation MY -exact
set head_y [expr {ceil($core_low_y / $ram_step) * $ram_step}]
place_macro -macro_name [$head getName] -location [list [expr {$core_high_x - [width_of $head]}] $head_y] \
  -orientation R0 -exact
set template_y [expr {floor(($core_high_y - [height_of $template]) / $ram_step) * $ram_step}]
place_macro -macro_name [$template getName] \
  -location [list [expr {$core_high_x - [width_of $template]}] $template_y] -orientation R0 -exact

set margin [expr {round($macro_halo * $dbu)}]
foreach inst [list $node $head $template] {
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# PINS
# Spine edge in the stretch free of RAMs, the clock in its middle. Outer edge
# in the stretch west of the template RAM.
set spine_ports [ports_of {cfg_* core_rst_n slice_space bcast_*}]
set middle [expr {[llength $spine_ports] / 2}]
set spine_ports [linsert $spine_ports $middle core_clk]
set spine_end [expr {double([[$head getBBox] xMin]) / $dbu - $macro_halo}]
spread_pins $spine_ports south 1.0 $spine_end {M5 M3}

set outer_ports [ports_of {scan_* copy_*}]
set outer_end [expr {double([[$template getBBox] xMin]) / $dbu - $macro_halo}]
spread_pins $outer_ports north 1.0 $outer_end {M5 M3}

# CONGESTION
# Between the node RAM and the template RAM the header's rewrite logic packs
# 25 pins per um2 west of the template RAM's lower corner, where the rails'
# via stacks under an M5 pair take M3 tracks, and global routing left an edge
# there one track over. A soft blockage over the stretch from 10 to 26 um west
# of the RAM, from 2.5 um below its lower edge to 9.5 um above it, keeps global
# placement from packing that spot, and legalization may still fill it. Over
# only the east 9 um of it, the overflowed edge moved to its west end.
set corner_x [expr {double([[$template getBBox] xMin]) / $dbu}]
set corner_y [expr {double([[$template getBBox] yMin]) / $dbu}]
set spot [odb::dbBlockage_create $block [expr {round(($corner_x - 26.0) * $dbu)}] [expr {round(($corner_y - 2.5) * $dbu)}] \
  [expr {round(($corner_x - 10.0) * $dbu)}] [expr {round(($corner_y + 9.5) * $dbu)}]]
$spot setSoft
