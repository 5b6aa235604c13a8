set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/$level/setup.tcl
source flow/views_libraries.tcl
read_view_libraries $corner $views

read_verilog $views/$level/$level.v
link_design $level

# UNCONSTRAINED ENDPOINTS
proc unconstrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set report [sta::redirect_string_end]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count]} {
    return $count
  }
  return 0
}

# The committed constraints, with sign-off's helpers, give the count that
# the written ones must match.
if {[info exists ::env(COMMITTED)]} {
  read_sdc $sdc
  puts "unconstrained endpoints: [unconstrained]"
  exit 0
}

# HELPERS
# The hand-off SDC must stand alone, so any trace of sign-off's procedures
# fails it before it is read.
set failures 0
set source [open $sdc]
set text [read $source]
close $source
foreach line [split $text \n] {
  if {[regexp {mean_clock_arrival|at_mean_arrival|clock_arrival::|/opt/signoff|^\s*source\s} $line]} {
    puts "FAIL: $sdc calls sign-off's helpers: [string range $line 0 120]"
    incr failures
  }
}

# READ BACK
# Every warning or error while reading is an unread line.
set commands 0
foreach line [split $text \n] {
  if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
    incr commands
  }
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "FAIL: $line"
    incr failures
  }
}
if {$status} {
  puts "FAIL: reading stopped: $message"
  incr failures
}

set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "FAIL: no clock was read"
  incr failures
}

# A line dropped in writing leaves endpoints unconstrained that the
# committed constraints cover.
set count [unconstrained]
puts "unconstrained endpoints: $count"
if {[info exists ::env(EXPECTED_UNCONSTRAINED)] && $count != $::env(EXPECTED_UNCONSTRAINED)} {
  puts "FAIL: $count unconstrained endpoints, against $::env(EXPECTED_UNCONSTRAINED) with the committed constraints"
  incr failures
}

if {$failures} {
  puts "SDC READ FAIL: $sdc at $corner, $failures failures"
  exit 1
}
puts "SDC READ PASS: $sdc at $corner, $commands commands, $clocks clocks"
