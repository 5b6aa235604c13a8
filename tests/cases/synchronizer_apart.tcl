read_db build/hollow_mgb/6_placed.odb
set block [ord::get_db_block]
set second [$block findInst {u_reset.u_core_sync.u_sync.q$_DFF_P_}]
if {$second eq "NULL"} {
  error "no core reset synchronizer in build/hollow_mgb/6_placed.odb"
}
lassign [$second getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 20000}] $y
file mkdir build/checks/cases
write_db build/checks/cases/synchronizer_apart.odb
