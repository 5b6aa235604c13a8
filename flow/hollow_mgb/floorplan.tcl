# BLOCKS
set slices {}
set keys {}
set mlid ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mgb_slice {lappend slices $inst}
    fakeram7_256x256 {lappend keys $inst}
    fakeram_256x64 {set mlid $inst}
  }
}
if {[llength $slices] != 8 || [llength $keys] != 2 || $mlid eq ""} {
  error "expected eight slices, two key RAMs and one MLID RAM"
}
set slices [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> number_a
  regexp {(\d+)$} [$b getName] -> number_b
  expr {$number_a - $number_b}
}}} $slices]
set keys [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $keys]
lassign $keys key_a key_b

set slice_width [width_of [lindex $slices 0]]
set slice_height [height_of [lindex $slices 0]]

# Pins of the slice on its spine (south) and outer (north) edges.
set spine_pins {}
set outer_pins {}
set master [[lindex $slices 0] getMaster]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    lappend spine_pins [$mterm getName]
  } elseif {[$box yMax] == [$master getHeight]} {
    lappend outer_pins [$mterm getName]
  }
}

# SPINE BAND
# Every net on a slice's spine edge runs along the band, shared nets once,
# and the clock trunk takes one more track. The band is as tall as keeps
# them within the allowed share of the M4 and M6 tracks that the grid leaves
# free for a wire running the band's length. The M6 straps over the top's
# cells, a pair every 5.4 um, take the M6 tracks under them and within
# spacing of them. The via stacks from the rails up to each M5 strap put a
# pad on every rail, and the M5 straps stand every 5.4 um along the band, so
# the M4 tracks beside a rail are taken over the band's whole length.
set spine_nets {}
foreach slice $slices {
  foreach pin $spine_pins {
    set net [[$slice findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set spine_nets [$net getName] 1
    }
  }
}
set spine_wires [expr {[dict size $spine_nets] + 1}]

set strap_pitch 5.4
set strap_pair [expr {2 * 0.288 + 0.096}]
set row_height 0.27
set tech [[ord::get_db] getTech]
set tracks_per_um 0.0
set free_tracks_per_um 0.0
foreach layer {M4 M6} {
  set tech_layer [$tech findLayer $layer]
  set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
  set clearance [expr {2.0 * ([$tech_layer getSpacing] + [$tech_layer getWidth] / 2.0) / $dbu}]
  if {$layer eq "M4"} {
    set taken [expr {round(([$tech_layer getWidth] / double($dbu) + $clearance) / $pitch) * $pitch / $row_height}]
  } else {
    set taken [expr {round(($strap_pair + $clearance) / $pitch) * $pitch / $strap_pitch}]
  }
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
  set free_tracks_per_um [expr {$free_tracks_per_um + (1.0 - $taken) / $pitch}]
}

# The slices' signal pins lie on M3 and M5, and their supply pins on M7, so
# the band needs whole rows and M4 tracks only.
set band_step 2.16
set spine_needed [expr {ceil($spine_wires / ($spine_share * $free_tracks_per_um) / $band_step) * $band_step}]

# OUTLINE
# West to east: ingress logic, the MLID RAM, the key RAMs, the compare and
# launch register, four slice columns and the register port. South to north:
# port strip, slices 4-7, spine band, slices 0-3, port strip.
set mlid_x [snap $ingress_width $x_step]
set keys_x [format %.3f [expr {$mlid_x + [width_of $mlid] + 2 * $macro_halo}]]
set bay_width [expr {ceil(($keys_x + [width_of $key_a] + $macro_halo + $compare_width) / $x_step) * $x_step}]
set slices_width [expr {4 * $slice_width + 3 * $channel}]

# The band keeps the height that all its tracks give at the allowed share,
# on the 4.32 um step, which is what it had. The free tracks would need more
# than the locked outline goal allows, and once the band's outer rows were
# cut the overflow lay at the keys' pin edges instead. The room that the
# goal leaves goes to the compare column beside those edges, whose vertical
# tracks the keys' data nets fill at the keys' corners and whose band rows
# carry the header pipeline to the launch register.
set die_area_goal 141150.0
set spine_height [expr {ceil($spine_wires / ($spine_share * $tracks_per_um) / $y_step) * $y_step}]
set height [expr {2 * ($port_strip + $slice_height) + $spine_height}]
set column_room [expr {floor(($die_area_goal / $height - $bay_width - $slices_width - $register_width) / $x_step) * $x_step}]
set bay_width [expr {$bay_width + $column_room}]
set width [format %.3f [expr {$bay_width + $slices_width + $register_width}]]
puts [format "spine: %d wires, %.1f free M4 and M6 tracks per um (%.1f without the grid), band %.2f um of %.2f needed, %.0f%% of its free tracks" \
  $spine_wires $free_tracks_per_um $tracks_per_um $spine_height $spine_needed \
  [expr {100.0 * $spine_wires / ($spine_height * $free_tracks_per_um)}]]
puts [format "compare column %.3f um, %.3f um over its own width" [expr {$compare_width + $column_room}] $column_room]

set south_row $port_strip
set spine_bottom [expr {$south_row + $slice_height}]
set north_row [expr {$spine_bottom + $spine_height}]
set height [format %.3f [expr {$north_row + $slice_height + $port_strip}]]
puts [format "die %.3f x %.3f um, %.0f um2, bay %.3f um, channels %.3f um" $width $height [expr {$width * $height}] \
  $bay_width $channel]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BAND EDGES
# The bus repeaters and pipeline flops stand next to the slice pins that they
# feed, so the band's outer rows held two to three times the cells of its
# middle, and their long wires ran along those rows, where every overflowed
# edge of the band lay. The rows of the band's outer 6.48 um keep only their
# ends over the bay and the register port, so those wires spread over the
# band's middle. The rows are cut rather than blocked, since the taps would
# stand under a blockage.
proc cut_row {row x_low x_high} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  set west_sites [expr {($x_low - [$box xMin]) / $step}]
  set east_x [expr {[$box xMin] + (($x_high - [$box xMin] + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $step
  }
}

set band_edge 6.48
foreach row [$block getRows] {
  set y [expr {double([[$row getBBox] yMin]) / $dbu}]
  if {($y >= $spine_bottom && $y < $spine_bottom + $band_edge) || ($y >= $north_row - $band_edge && $y < $north_row)} {
    cut_row $row [expr {round($bay_width * $dbu)}] [expr {round(($width - $register_width) * $dbu)}]
  }
}

# SLICES
# Slices 4-7 are mirrored about x, so both rows turn their spine edge to the band.
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> number
  set x [format %.3f [expr {$bay_width + ($number % 4) * ($slice_width + $channel)}]]
  if {$number < 4} {
    place_macro -macro_name [$slice getName] -location [list $x $north_row] -orientation R0 -exact
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $south_row] -orientation MX -exact
  }
}

# RAMS
# Key A above the band and key B below it, mirrored so their pins face the
# compare logic to the east. The MLID RAM stands west of key B with its pins
# facing the hash logic, which gives it its address.
set key_a_y [expr {ceil(($north_row + $macro_halo) / $ram_step) * $ram_step}]
set key_b_y [expr {floor(($spine_bottom - $macro_halo - [height_of $key_b]) / $ram_step) * $ram_step}]
set mlid_y [expr {floor(($spine_bottom - $macro_halo - [height_of $mlid]) / $ram_step) * $ram_step}]
place_macro -macro_name [$key_a getName] -location [list $keys_x $key_a_y] -orientation MY -exact
place_macro -macro_name [$key_b getName] -location [list $keys_x $key_b_y] -orientation MY -exact
place_macro -macro_name [$mlid getName] -location [list $mlid_x $mlid_y] -orientation R0 -exact

set margin [expr {round($macro_halo * $dbu)}]
foreach inst [concat $slices $keys [list $mlid]] {
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# ROWS UNDER THE RAMS
# The core's straps stop at the edge of a RAM's halo, so the rail on that
# edge of the row under each RAM has no via up along the RAM's width. A
# repeater at the far end of it beside the MLID RAM read 11.5 mV on VSS, and
# those rows are cut along the RAM and its halo.
foreach ram [concat $keys [list $mlid]] {
  set ram_box [$ram getBBox]
  set edge [expr {[$ram_box yMin] - $margin}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == $edge && [$box xMin] < [$ram_box xMax] + $margin && [$box xMax] > [$ram_box xMin] - $margin} {
      cut_row $row [expr {[$ram_box xMin] - $margin}] [expr {[$ram_box xMax] + $margin}]
    }
  }
}

# REGISTER PORT
# The reg_clk side of the register port, its request synchronizer and the
# reg_clk reset synchronizer are held at the east end, next to the register
# pins.
set region [odb::dbRegion_create $block register_port]
odb::dbBox_create $region [expr {round(($width - $register_width) * $dbu)}] [expr {round($port_strip * $dbu)}] \
  [expr {round(($width - $margin_x) * $dbu)}] [expr {round(($height - $port_strip) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region register_port]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_reg_front.* $name] || [string match *.u_request_sync.* $name] || [string match *.u_reg_sync.* $name]} {
    $group addInst $inst
  }
}

# PINS
# Nearest port to a slice pin, through at most two cells (port buffers and
# the reset gating of the valid outputs).
proc port_behind {net} {
  set front [list $net]
  set seen [list $net]
  for {set depth 0} {$depth <= 2} {incr depth} {
    set next {}
    foreach net $front {
      foreach port [$net getBTerms] {
        return [$port getName]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach pin [$inst getITerms] {
          set other [$pin getNet]
          if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [lsearch -exact $seen $other] < 0} {
            lappend next $other
            lappend seen $other
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# Copy and slice scan ports sit straight over (slices 0-3) or under (4-7)
# their slice pins, on the same layer and track. A port that all slices
# share (scan_en) is left for the east edge.
set outer_port {}
foreach slice $slices {
  foreach pin $outer_pins {
    set iterm [$slice findITerm $pin]
    set port [port_behind [$iterm getNet]]
    if {$port eq ""} {
      error "[$slice getName]/$pin reaches no port"
    }
    dict lappend outer_port $port $iterm
  }
}
dict for {port iterms} $outer_port {
  if {[llength $iterms] > 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set y [expr {[[$iterm getInst] getOrient] eq "MX" ? 0 : $height}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# The clock enters over the channel between slices 1 and 2.
set clock_x [expr {$bay_width + 2 * $slice_width + 1.5 * $channel}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $height] -force_to_die_boundary

# The top's own core_clk chains leave on the west edge beside the bay that
# holds their flops. The lowest of the top's chains runs on reg_clk and
# leaves on the east edge beside the register interface, with scan_en.
set top_scan_ports {}
set east_ports {}
foreach port [ports_of {reg_* scan_*}] {
  if {[llength [[$block findBTerm $port] getBPins]] > 0} {
    continue
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction bit]} {
    dict lappend top_scan_ports $bit $port
  } else {
    lappend east_ports $port
  }
}
set register_chain [lindex [lsort -integer [dict keys $top_scan_ports]] 0]
set west_ports [ports_of {in_* core_rst_n}]
dict for {bit ports} $top_scan_ports {
  if {$bit == $register_chain} {
    lappend east_ports {*}$ports
  } else {
    lappend west_ports {*}$ports
  }
}
spread_pins $west_ports west $port_strip [expr {$height - $port_strip}] {M4 M6}
spread_pins $east_ports east $port_strip [expr {$height - $port_strip}] {M4 M6}
