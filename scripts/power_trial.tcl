set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set signoff $::env(SIGNOFF)

# LIBRARIES
# Sign-off's power corner, and the macro views of the sign-off run whose
# activity the trial takes.
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                    SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $kit/asap7sc7p5t_$name
  }
}
foreach lib [glob $signoff/power/macro*.lib] {
  read_liberty $lib
}

# TRIAL LAYOUT
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# ACTIVITY
source $::env(ACTIVITY)
set annotated 0
proc find_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" && [regexp {^(.*)(\[\d+\])$} $name -> head index]} {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $head]$index"]
  }
  return $pin
}

foreach {name density duty} $trial_pins {
  set pin [find_pin $name]
  if {$pin ne ""} {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
foreach {name density duty} $trial_ports {
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {$port ne ""} {
    sta::set_power_input_port_activity $port $density $duty
  }
}
if {$annotated < [llength $trial_pins] / 3 * 99 / 100} {
  puts "FAIL: $annotated of [expr {[llength $trial_pins] / 3}] pins found"
  exit 1
}

# POWER
set cells 0.0
set macros 0.0
set table [open $::env(OUT) w]
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set cell [get_property $inst ref_name]
  puts $table "[get_full_name $inst]\t$cell\t[join $power \t]"
  if {[string match fakeram* $cell] || $cell in $::env(BLOCKS)} {
    set macros [expr {$macros + [lindex $power 3]}]
  } else {
    set cells [expr {$cells + [lindex $power 3]}]
  }
}
close $table
puts [format "TRIAL standard cells %.3f mW, macros (Liberty part) %.3f mW" [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
