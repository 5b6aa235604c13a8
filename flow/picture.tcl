set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl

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
read_def build/$level/final.def

# About 800 pixels across, margin included.
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 750.0}] $::env(PICTURE)
