set rams {fakeram7_256x256 fakeram_256x64}
set blocks {mgb_slice}

# FLOORPLAN
set macro_halo 1.08                      ;# four rows, leaving the port strips ten
set hold_room 5.0                        ;# half-density strip at each RAM's pins
set channel 6.912                        ;# between slices, at most 8 um
set port_strip 4.32                      ;# copy port buffers north and south of the slices
set spine_share 0.75                     ;# of the M4 and M6 tracks over the spine band
set ingress_width 12.096                 ;# west of the RAM columns
set compare_width 15.552                 ;# key compare and launch register, east of the keys
set register_width 8.64                  ;# register port at the east end

# SCAN
set scan_clocks {reg_clk core_clk}       ;# chain 0 is the reg_clk chain
set reset_ports {core_rst_n reg_rst_n}
set chain_limit 300

# SPARES
# RVT at the sizes that the netlists use most, and the scan twin of their
# usual flop, as in the slice.
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
                 NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                 AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
set spare_flop {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_reach 30.0                     ;# um, Manhattan, in the bay, spine band and register interface
set spare_strip_pitch 50.0               ;# um along each pin strip, groups without flops
set spare_band_keepout 6.48              ;# um of the band beside each slice row, left to the spine's repeaters
set spare_area_cap 0.03                  ;# of the top's own standard-cell area

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# CLOCK TREE
# LVT as in the slice, so both levels' trees scale alike between corners.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}  ;# sized by load, a mix moved the ingress registers and cost 14 ps of port setup
set block_clock_pin core_clk
set trunk_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L
set trunk_tolerance 8                    ;# ps between slice and top registers

# ROUTING
set route_adjustment 0.25

# FILL
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each Vt, to match its neighbours

# REPAIR
set setup_margin 35
set hold_setup_margin 10                 ;# setup that hold repair leaves
set hold_margin 14                       ;# routing takes up to 11 ps of hold on the ports
set hold_cut_margin 20                   ;# ps of hold that a cut hold buffer leaves at every corner; the ports lose 12 in routing
# ps at global routing: routing the trunk took up to 30 from the scan inputs;
# copy_ready lost 2 and kept 38 ps of hold with 37 of setup at sign-off (top-r3-9b)
set quiet_inputs {scan_in* 40 copy*_ready 25}
set scan_enable_hold_margin 40           ;# ps at global routing, as the scan inputs
set quiet_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_inputs {in_header* in_meta*}
set port_hold_margin 24                  ;# ps at global routing: routing took up to 14, sign-off reads up to 4 less
set gate_clock_lead 180                  ;# ps, clock gates ahead of the registers' mean arrival (184 in rel30-4, 199 in top-r3-9)
set final_balance_setup 45              ;# ps, on the hold buffers after routing
set final_hold_floor 10

# SPINE
set spine_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set spine_setup_margin 60                ;# ps at global routing, against 35 for the rest
set spine_max_slew 150                   ;# ps at every pin of a spine net, against the 320 ps limit
