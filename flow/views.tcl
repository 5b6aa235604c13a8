set view $::env(VIEW)
set level $::env(LEVEL)
set out $::env(OUT)
set parasitics $::env(SPEF_DIR)
set database $::env(DATABASE)
file mkdir $out

# The constraints are written in OpenROAD, which can't read the router's
# database, so that view starts from the DEF written beside it.
if {$view eq "sdc"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corners {slow fast}
  set_thread_count 4
  source flow/$level/setup.tcl
  source flow/views_libraries.tcl
  read_view_libraries $corners [file dirname $out]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $rams {
    read_lef $platform/lef/$ram.lef
  }
  foreach block $blocks {
    read_lef [file dirname $out]/$block/$block.lef
  }
  read_def [file rootname $database].def
} else {
  source flow/load.tcl
  set_thread_count 4
  read_db $database
}

# Sign-off names its parasitics by process corner.
proc read_signoff_parasitics {} {
  global corners parasitics
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    read_spef -corner $corner $parasitics/$process.spef
  }
}

switch $view {
  layout {
    # ABSTRACT AND NETLIST
    # Fill, decap and tap cells have no timing view, so the netlist leaves
    # them out and links with the Liberty alone.
    write_abstract_lef -bloat_occupied_layers $out/$level.lef

    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $physical && ![[$inst getMaster] isBlock] && [get_lib_cells -quiet $master] eq ""} {
        lappend physical $master
      }
    }
    puts "left out of the netlist: [lsort $physical]"
    write_verilog -remove_cells $physical $out/$level.v
  }

  liberty {
    # TIMING VIEW
    # The SPEF is read again after the SDC, whose port loads are timed
    # wrongly until then. scan_en is left free, so that the view carries its
    # setup and hold for shift mode at the level above.
    set corner [lindex $corners 0]
    set ::clock_tree_built 1
    read_signoff_parasitics
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    read_signoff_parasitics
    write_timing_model -corner $corner -library_name ${level}_$corner $out/${level}_$corner.lib
  }

  sdc {
    # CONSTRAINTS WITH PLAIN VALUES
    # Both corners are loaded, so the budgets' reference register is the one
    # nearest the mean clock arrival at each of them. The router's timer
    # passes the clock through a gate whose test enable is held, where
    # OpenSTA and sign-off don't, and in shift mode it picked a register
    # behind such a gate, which left the port budgets untimed in sta.
    set ::clock_tree_built 1
    read_signoff_parasitics
    read_sdc $::env(SDC)
    set written $out/$level.$::env(MODE).sdc
    write_sdc -no_timestamp -digits 4 $written.raw

    # UNITS AND DRIVERS
    # The writer gives no units and names the slow library in every driving
    # cell, which a timer loaded at another corner can't find. The units go
    # in and the library name comes out.
    set source [open $written.raw]
    set lines [split [read -nonewline $source] \n]
    close $source
    set sink [open $written w]
    foreach line $lines {
      if {[string match "current_design *" $line]} {
        puts $sink "set_units -time ps -capacitance fF"
      }
      if {[string match "set_driving_cell *" $line]} {
        regsub {\s-library\s+\S+} $line {} line
      }
      puts $sink $line
    }
    close $sink
    file delete $written.raw
  }

  default {
    error "unknown view $view"
  }
}
