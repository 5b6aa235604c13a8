# CELL GRID
# M7 straps are the block pins that the top's M8 lands on. The slice routes
# no signal on M7, so its straps stand as close as the spacing rule allows,
# 2.16 um a pair: the kit allows no M7 wider than 0.544 um, and the top's
# analysis takes a slice's current at the middle of each pin, so the current
# of each pin falls with their number (run record Power-virus IR drop). The
# drop inside the slice is set by the M5 pitch, which stays at the kit's
# 5.4 um. M6 runs at 8.1 um, sparser than the kit's, to leave the byte muxes
# their tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.1 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the kit's spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# RAM GRID
# The RAM supply pins run along M4, so straps over them are dense.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams -orient {R0 MY} -halo 0
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
