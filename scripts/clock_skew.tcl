source scripts/flat_design.tcl

# LIMITS
# The specification's skew limits, in ps.
set slice_limit 80.0
set die_limit 100.0

# ARRIVALS
# Latency at each flop's clock pin, midway between early and late, as sign-off
# reads skew. RAM clock pins and clock gates are left out. Without LEF no RAM is
# known as a macro, so flops are picked by their cell names.
proc flop_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
      give_up "no arrival of $clock at [get_full_name $pin] in '[string trim $text]'"
    }
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $latencies
}

set failed 0
proc report_spread {clock corner group latencies limit} {
  global failed
  set times [dict values $latencies]
  if {[llength $times] == 0} {
    puts [format "%-9s %-5s %-9s no flops" $clock $corner $group]
    incr failed
    return
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
  if {$skew > $limit} {
    incr failed
  }
  puts [format "%-9s %-5s %-9s %6d %8.1f %8.1f %8.1f %6.0f  %s" \
    $clock $corner $group [llength $times] $low $high $skew $limit $verdict]
  if {$skew > $limit} {
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    puts "  earliest [lindex $ranked 0] at [lindex $ranked 1], latest [lindex $ranked end-1] at [lindex $ranked end]"
  }
}

# SPREAD
puts [format "%-9s %-5s %-9s %6s %8s %8s %8s %6s  %s" clock corner group flops min_ps max_ps skew_ps limit result]
foreach corner $corners {
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set latencies [flop_latencies $clock $corner]
    if {$level eq "hollow_mgb"} {
      if {$clock eq "core_clk"} {
        foreach slice $slices {
          report_spread $clock $corner $slice [dict filter $latencies key $slice/*] $slice_limit
        }
      }
      report_spread $clock $corner die $latencies $die_limit
    } else {
      report_spread $clock $corner slice $latencies $slice_limit
    }
  }
}

if {$failed > 0} {
  puts "CLOCK SKEW FAIL: $failed groups"
  exit 1
}
puts "CLOCK SKEW PASS"
