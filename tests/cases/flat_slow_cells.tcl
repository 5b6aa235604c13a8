# Every cell on a data path is twice as slow late, so setup fails across the
# slice boundary as well as inside.
set_timing_derate -late -data -cell_delay 2.0
puts "case: data cells derated to 2.0 late"
