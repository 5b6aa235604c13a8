source flow/load.tcl
read_db $build/final.odb

# VIEWS drops the SDC's driving cells, which would be counted into every arc
# of the views and hide hold at the level above.
set ::env(VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The views serve both modes of the level above, so scan_en is left free and
# they carry its setup and hold to core_clk, which shift mode times there.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
read_spef $build/9_route.spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
