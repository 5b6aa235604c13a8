set rams {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set blocks {}

# FLOORPLAN
set utilization 0.56
set macro_halo 2.16                      ;# eight rows
set hold_room 5.0                        ;# half-density strip at each RAM's pins

# SCAN
set scan_clocks {core_clk}
set reset_ports {}                       ;# the slice reset is synchronous
set chain_limit 300

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}

# ROUTING
set route_adjustment 0.25

# FILL
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each Vt, to match its neighbours

# REPAIR
set setup_margin 10
set hold_margin 10                       ;# sign-off read hold 4 ps below the flow
