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

# SPARES
# RVT at the sizes that the netlist uses most, and the scan twin of its
# usual flop, so an ECO cell matches its neighbours in drive and leakage.
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
                 NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                 AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
set spare_flop {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_reach 15.0                     ;# um, Manhattan, from any cell to a group
set spare_area_cap 0.02                  ;# of the standard-cell area

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}   ;# sized by load, for power

# ROUTING
set route_adjustment 0.25

# FILL
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each Vt, to match its neighbours

# REPAIR
set setup_margin 20
set hold_setup_margin 20                 ;# setup that hold repair leaves, on the bcast_* input paths
set hold_margin 10
set hold_cut_margin 15                    ;# ps of hold that a cut hold buffer leaves at every corner
set balance_setup 26                     ;# setup that the hold buffer balance aims at
set final_balance_setup 24
set final_hold_floor 7                   ;# ps after routing, against sign-off's extraction
set quiet_inputs {scan_in* 20}          ;# ps at global routing
set scan_enable_hold_margin 20           ;# ps at global routing, as the scan inputs
set quiet_hold_buffer BUFx2_ASAP7_75t_R
