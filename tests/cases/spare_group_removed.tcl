read_db build/mgb_slice/6_placed.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

# The group nearest the core centre goes, with its tie nets.
set nearest ""
set best 0
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $group
      set best $distance
    }
  }
}
if {$nearest eq ""} {
  error "no spare group in build/mgb_slice/6_placed.odb"
}
set nets [lmap net [$block getNets] {expr {[string match ${nearest}_* [$net getName]] ? $net : [continue]}}]
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match ${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "removed $nearest"
file mkdir build/checks/cases
write_db build/checks/cases/spare_group_removed.odb
