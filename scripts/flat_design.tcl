set platform $::env(FLOW_HOME)/platforms/asap7
set level hollow_mgb
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set corners {slow fast}

proc give_up {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
# The routed netlist of each level and its own parasitics. The top reads the
# slice as its netlist, never as its timing view.
set inputs [list build/mgb_slice/final.v build/mgb_slice/9_route.spef]
if {$level eq "hollow_mgb"} {
  lappend inputs build/hollow_mgb/final.v build/hollow_mgb/9_route.spef
}
lappend inputs constraints/$level.$mode.sdc
foreach file $inputs {
  if {![file exists $file]} {
    give_up "$file is missing, so the $level layout can't be timed flat"
  }
}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The RAMs have a typical view only, read at every corner.
  foreach ram {fakeram7_256x256 fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
}
if {[sta::unit_scale time] != 1e-12} {
  give_up "the libraries' time unit is not 1 ps"
}

# NETLISTS
# Physical cells (fill, decap, taps) have no Liberty and link as empty boxes.
read_verilog build/mgb_slice/final.v
if {$level eq "hollow_mgb"} {
  read_verilog build/hollow_mgb/final.v
}
link_design $level

if {$level eq "hollow_mgb"} {
  foreach slice $slices {
    if {[llength [get_cells -quiet $slice]] != 1 || [llength [get_pins -quiet $slice/*]] == 0} {
      give_up "$slice is not linked to the slice netlist"
    }
  }
}

# PARASITICS
# One read for each corner, as in the layout flow.
foreach corner $corners {
  read_spef -corner $corner build/$level/9_route.spef
  if {$level eq "hollow_mgb"} {
    foreach slice $slices {
      read_spef -corner $corner -path $slice build/mgb_slice/9_route.spef
    }
  }
}

# Every driver with loads must be annotated in full. A driver of a net with no
# load (such as an unused carry) is not timed and may be left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "the parasitic annotation report was not understood"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
}
puts "parasitics: $unannotated drivers unannotated and $partial in part, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  give_up "[llength $missing] drivers with loads lack parasitics, such as [lrange $missing 0 4]"
}

# CONSTRAINTS
# The mean register arrival of the port budgets is taken over the flat design.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only its own RAM types, but the slice's RAMs
# also have a typical view alone.
if {$level eq "hollow_mgb"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
}

# A case under tests/cases may change the loaded design, to see a check fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
