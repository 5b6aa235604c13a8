source scripts/flat_design.tcl

if {$level ne "hollow_mgb"} {
  give_up "flat timing is a check of the top with its slices"
}
file mkdir build/checks
set boundary {}
foreach slice $slices {
  lappend boundary {*}[get_pins $slice/*]
}

# CHECKS
# Setup closes at SS, hold at SS and FF, as the specification asks.
set checks {
  setup max slow
  hold  min slow
  hold  min fast
}
set path_count 10
set failed 0

proc owner {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
}

proc list_paths {title paths} {
  puts "  $title"
  puts [format "  %9s  %-8s %-8s %s" slack from to "startpoint -> endpoint"]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "  %9.1f  %-8s %-8s %s -> %s" [get_property $path slack] [owner $start] [owner $end] \
      [get_full_name $start] [get_full_name $end]]
  }
}

foreach {word side corner} $checks {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    give_up "no $word path at $corner"
  }
  set worst_slack [get_property $worst slack]

  set crossing [find_timing_paths -path_delay $side -scenes $corner -through $boundary \
                  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $crossing] == 0} {
    give_up "no $word path crosses a slice boundary at $corner"
  }
  set crossing_slack [get_property [lindex $crossing 0] slack]
  set verdict [expr {$worst_slack >= 0 ? "pass" : "FAIL"}]
  if {$worst_slack < 0} {
    incr failed
  }

  puts ""
  puts [format "%s %s %s: worst slack %.1f ps, worst across a slice boundary %.1f ps, %s" \
    $mode $word $corner $worst_slack $crossing_slack $verdict]
  list_paths "all crossings" $crossing

  # Port paths come first in the list above, so the paths between the top's registers
  # and the slices' (broadcast, space flags, configuration, resets) get their own.
  set between [find_timing_paths -path_delay $side -scenes $corner -from [all_registers] -to [all_registers] \
                 -through $boundary -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $between] == 0} {
    give_up "no $word path runs between registers across a slice boundary at $corner"
  }
  list_paths "between registers" $between

  report_checks -path_delay $side -scenes $corner -through $boundary -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > build/checks/flat_timing.$mode.$word.$corner.rpt
}

puts ""
if {$failed > 0} {
  puts "FLAT TIMING FAIL: $mode, $failed of [expr {[llength $checks] / 3}] checks"
  exit 1
}
puts "FLAT TIMING PASS: $mode"
