# CELL GRID
# M8 and M9 carry VDD and VSS straps in turn, 3.125 um apart, so a bump pad
# lands on two or three straps of its own net wherever it sits on the 50 um
# bump grid (VDD and VSS alternating from 25 um). Both layers carry power only,
# so the dense mesh costs no signal tracks. The M9 straps are the supply pins
# that the bumps land on. M5 to M7 feed the top's own cells in the bay, the
# spine band, the channels and the port strips, and stop at the slices. M6
# runs at 5.4 um, as over the RAMs: at 21.6 um the header pipeline at the west
# end of the band read 34 mV with the power virus, since each M5 strap fed the
# rows 10.8 um either side of an M6 crossing (run record Power-virus IR drop).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
# M9 straps are 2 um wide, the widest the kit allows, which lowers the
# spread from each bump. M8 stays at 1.6 um: at 2 um, the narrower pair that
# the generator draws along each port strip came 0.52 um apart and broke the
# router's spacing rule.
set mesh_width 1.6                               ;# M8
set m9_width 2.0
set mesh_pitch 6.25                             ;# a VDD and a VSS strap
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set wide_spacing 1.0                            ;# M8 and M9 beside straps wider than 1 um

# A pair straddles every bump column.
set m9_first [expr {25.0 - $mesh_pitch / 4 - 3 * $mesh_pitch}]
set m9_offset [expr {$m9_first - double([$core xMin]) / $dbu}]

# M8 stops 2 um short of the port strips. There the M7 straps are too short
# to meet a mesh pair, and the generator joins them by narrower M8 of its
# own, which it drew only 80 nm apart when M8 stopped 1 um short.
set strip_low [expr {double([$core yMax]) / $dbu}]
set strip_high [expr {double([$core yMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $blocks [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    set strip_low [expr {min($strip_low, double([$box yMin]) / $dbu - $macro_halo)}]
    set strip_high [expr {max($strip_high, double([$box yMax]) / $dbu + $macro_halo)}]
  }
}
set m8_first [expr {$strip_low + 2 * $wide_spacing + $mesh_width / 2}]
set m8_last [expr {$strip_high - 2 * $wide_spacing - $mesh_width / 2 - $mesh_pitch / 2}]
set m8_pairs [expr {int(floor(($m8_last - $m8_first) / $mesh_pitch)) + 1}]
set m8_offset [expr {$m8_first - double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
  -number_of_straps $m8_pairs
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$mesh_pitch / 2 - $m9_width}] -pitch $mesh_pitch -offset $m9_offset

# INGRESS COLUMN
# The column between the west edge and the MLID and key RAMs lies 13 to 56 um
# from the VDD bumps of the column at x = 25 um, and beside the MLID RAM its
# cells east of the M5 pair at 6.1 um were fed by the rails alone, since the
# RAM's halo cuts the next pair. M5 runs at 2.7 um there, a second M7 pair
# feeds M6 at the column's middle, and a VDD M9 strap stands in the place
# left free west of the first mesh pair. The generator drops that strap when
# it is wider than 1 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {0.3 + 5.4 / 2}] -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset [expr {1.0 + 10.8 / 2}] -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width 1.0 -pitch $mesh_pitch -offset [expr {$m9_offset - $mesh_pitch / 2}] \
  -number_of_straps 1 -nets VDD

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
# The RAMs draw their current through M6, so it is four times as dense over
# them as in the core.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams -orient {R0 MY} -halo 0
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
