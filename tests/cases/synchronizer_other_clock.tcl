read_db build/hollow_mgb/final.odb
set block [ord::get_db_block]
set second [$block findInst {u_reset.u_core_sync.u_sync.q$_DFF_P_}]
if {$second eq "NULL"} {
  error "no core reset synchronizer in build/hollow_mgb/final.odb"
}

# CLOCK FROM THE OTHER DOMAIN
set clock [$second findITerm CLK]
set other [[$block findBTerm reg_clk] getNet]
$clock disconnect
$clock connect $other
file mkdir build/checks/cases
write_db build/checks/cases/synchronizer_other_clock.odb
