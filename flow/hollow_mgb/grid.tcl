# CELL GRID
# An M8 and an M9 pair runs under every bump row and column (bumps every 50 um
# from 25 um, VDD and VSS alternating) and once more between them, one strap
# of each net either side of the bump line, so every bump finds its own net.
# The M9 straps are the supply pins that the bumps land on. M5 to M7 feed the top's own cells in the bay, the spine
# band, the channels and the port strips, and stop at the slices.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set first_strap [expr {25.0 - 1.0 - 0.8}]       ;# centre of the first strap of a pair
set m9_offset [expr {$first_strap - double([$core xMin]) / $dbu}]
set m8_offset [expr {$first_strap - double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 25.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 25.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 cut pitches break the kit's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The M8 straps land on the slices' M7 pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $blocks -orient {R0 MX} -halo 0
add_pdn_connect -grid slices -layers {M7 M8}

# RAM GRID
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams -orient {R0 MY} -halo 0
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
