set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports

set_thread_count 4

source flow/$level/setup.tcl

# LIBRARIES
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}

# The RAMs have a typical view only, read at every corner.
foreach ram $rams {
  read_liberty $platform/lib/NLDM/$ram.lib
}
foreach block $blocks {
  read_liberty build/$block/${block}_$corner.lib
}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}]

# STAGES
proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(FUNC_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
