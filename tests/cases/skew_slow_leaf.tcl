# One leaf buffer of the core clock tree runs eight times slower, so the flops
# behind it are clocked more than a hundred ps late.
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[regexp {^SDF} [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
    set flop_pin $pin
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $flop_pin] -filter "direction == output"]
set leaf [get_cells -of_objects $driver]
set_timing_derate -early -cell_delay 8.0 $leaf
set_timing_derate -late -cell_delay 8.0 $leaf
puts "case: [get_full_name $leaf] ([get_name [get_lib_cells -of_objects $leaf]]) slowed eight times"
