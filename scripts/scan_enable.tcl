source scripts/flat_design.tcl

# SCAN ENABLE
# Shift mode times scan_en to every scan-enable and test-enable pin, against
# each clock by that clock's own budget. The report gives, for each clock and
# corner, the earliest and latest arrival at those pins counted from the port,
# and the worst slack of each side.
if {$mode ne "shift"} {
  give_up "scan_en is timed in shift mode only"
}

foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach corner $corners {
    foreach side {max min} {
      set scope [list -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $clock] \
                   -path_delay $side -scenes $corner -digits 2]
      with_output_to_variable ends {
        report_checks {*}$scope -format end -group_path_count 1000000 -endpoint_path_count 1
      }
      set count 0
      foreach line [split $ends \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> end required arrival slack]} {
          if {$count == 0 || $arrival > $latest} {
            lassign [list $arrival $end] latest latest_end
          }
          if {$count == 0 || $arrival < $earliest} {
            lassign [list $arrival $end] earliest earliest_end
          }
          if {$count == 0 || $slack < $worst} {
            lassign [list $slack $end] worst worst_end
          }
          incr count
        }
      }
      if {$count == 0} {
        give_up "no $side path from scan_en to $clock at $corner"
      }

      # The port's arrival is the same on every path of one clock and side.
      with_output_to_variable path {report_checks {*}$scope}
      if {![regexp {(-?[0-9.]+)\s+[v^] scan_en \(in\)} $path -> port]} {
        give_up "no port arrival on a $side path from scan_en to $clock at $corner"
      }
      puts [format "%s %s %s: %d ends, scan_en port to pin %.1f ps (%s) to %.1f ps (%s), worst slack %.1f ps (%s)" \
        $clock $corner [expr {$side eq "max" ? "setup" : "hold"}] $count [expr {$earliest - $port}] $earliest_end \
        [expr {$latest - $port}] $latest_end $worst $worst_end]
    }
  }
}
puts "SCAN ENABLE REPORT DONE"
