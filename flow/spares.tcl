source flow/load.tcl
open_stage 3_scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ROWS
# Free stretches of each row, by the row's bottom edge, as sorted lists of
# {low high} in dbu. Everything placed so far (taps, synchronizers) and every
# keep-out is taken out of them.
set row_height 0
set row_orient {}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
  dict set row_orient $y [$row getOrient]
  dict lappend free $y [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $free]]
set row_origin [$core xMin]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [[$row getBBox] xMin])}]
}

proc cut {stretches low high} {
  set result {}
  foreach stretch $stretches {
    lassign $stretch a b
    if {$high <= $a || $low >= $b} {
      lappend result $stretch
      continue
    }
    if {$a < $low} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc take_out {x_low y_low x_high y_high} {
  global free row_ys row_height
  foreach y $row_ys {
    if {$y + $row_height > $y_low && $y < $y_high} {
      dict set free $y [cut [dict get $free $y] $x_low $x_high]
    }
  }
}

# KEEP-OUTS
# Macros with their halos first. What is left is where a cell may stand,
# sampled every 1.08 um. A cell centre can lie 1.08 um (Manhattan) from its
# nearest sample, so the samples are covered with that much less reach. Then the
# hold-buffer room in front of each RAM's pin edge (as global placement keeps
# it), every cell placed so far (taps, synchronizers) and every placement
# blockage are taken out for the spares.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? [list 0 0 0 0] : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    take_out [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
      [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]
  }
}

set samples {}
set step [dbu 1.08]
foreach y $row_ys {
  if {($y - [lindex $row_ys 0]) % (4 * $row_height) != 0} {
    continue
  }
  foreach stretch [dict get $free $y] {
    lassign $stretch low high
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[lsearch -exact $rams [$master getName]] >= 0} {
    set pin [[$inst findITerm clk] getBBox]
    set far [dbu [expr {$macro_halo + 1.0 + $hold_room}]]
    if {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2} {
      take_out [$box xMax] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]
    } else {
      take_out [expr {[$box xMin] - $far}] [$box yMin] [$box xMin] [$box yMax]
    }
  } elseif {![$master isBlock] && [$inst isPlaced]} {
    take_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# FREE SPOT
# The spot nearest to (x, y) where a group of the given width fits into three
# rows on top of each other, inside the box {x_low y_low x_high y_high}.
# Returns the bottom row's y and the left edge, or nothing.
proc free_spot {x y width bounds} {
  global free row_ys row_height site_width row_origin
  lassign $bounds x_low y_low x_high y_high
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set best {}
  set best_distance 0
  for {set index 0} {$index + 2 < [llength $row_ys]} {incr index} {
    set bottom [lindex $row_ys $index]
    if {[lindex $row_ys [expr {$index + 2}]] != $bottom + 2 * $row_height
        || $bottom < $y_low || $bottom + 3 * $row_height > $y_high} {
      continue
    }
    set stretches [list [list $x_low $x_high]]
    foreach row_y [lrange $row_ys $index [expr {$index + 2}]] {
      set common {}
      foreach a $stretches {
        foreach b [dict get $free $row_y] {
          set low [expr {max([lindex $a 0], [lindex $b 0])}]
          set high [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$high > $low} {
            lappend common [list $low $high]
          }
        }
      }
      set stretches $common
    }
    set centre_y [expr {$bottom + 3 * $row_height / 2}]
    foreach stretch $stretches {
      lassign $stretch low high
      set low [expr {$row_origin + (($low - $row_origin + $site_width - 1) / $site_width) * $site_width}]
      if {$high - $low < $width} {
        continue
      }
      set left [expr {$x - $width / 2}]
      set left [expr {$row_origin + (($left - $row_origin) / $site_width) * $site_width}]
      set left [expr {max($low, min($left, $high - $width))}]
      set left [expr {$row_origin + (($left - $row_origin) / $site_width) * $site_width}]
      if {$left < $low} {
        set left [expr {$left + $site_width}]
      }
      if {$left + $width > $high} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $bottom $left]
        set best_distance $distance
      }
    }
  }
  return $best
}

# GROUP
# Cells go into three rows, widest first, each into the row that is shortest
# so far. Groups in the top's pin strips leave the flops out.
proc group_rows {with_flops} {
  global spare_cells spare_flop db
  set cells {}
  foreach name $spare_cells {
    lappend cells [list $name [[$db findMaster $name] getWidth]]
  }
  if {$with_flops} {
    foreach name $spare_flop {
      lappend cells [list $name [[$db findMaster $name] getWidth]]
    }
  }
  set rows [list {} {} {}]
  set widths [list 0 0 0]
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $shortest [concat [lindex $rows $shortest] [list [lindex $cell 0]]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 1]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Roles of the inputs: the tie-low cell holds the flops' D, SI and SE (scan
# enable low) and the inputs of the NOR and OAI gates and the XOR, the
# tie-high cell all others.
proc tie_level {master} {
  if {[regexp {^(SDF|NOR|OAI|XOR)} $master]} {
    return low
  }
  return high
}

set groups {}
set flop_clock {}

proc place_group {x y bounds with_flops} {
  global db groups spare_tie_high
  set width [expr {[lindex [group_rows $with_flops] 1] + [[$db findMaster $spare_tie_high] getWidth]}]
  set spot [free_spot $x $y $width $bounds]
  if {$spot eq ""} {
    return ""
  }
  lassign $spot bottom left
  set top [expr {$bottom + 3 * $::row_height}]
  take_out $left $bottom [expr {$left + $width}] $top
  set name spare_[llength $groups]
  lappend groups [list $name $left $bottom [expr {$left + $width}] $top $with_flops]
  return $name
}

# Manhattan distance from a point to a group's outline.
proc reach_of {x y group} {
  lassign $group name x_low y_low x_high y_high
  set dx [expr {$x < $x_low ? $x_low - $x : ($x > $x_high ? $x - $x_high : 0)}]
  set dy [expr {$y < $y_low ? $y_low - $y : ($y > $y_high ? $y - $y_high : 0)}]
  return [expr {$dx + $dy}]
}

proc reached {x y reach} {
  global groups
  foreach group $groups {
    if {[reach_of $x $y $group] <= $reach} {
      return 1
    }
  }
  return 0
}

# COVER A REGION
# Group centres stand on a checkerboard of pitch equal to the reach, whose
# diamonds of that radius tile the plane. Each centre goes to the nearest
# free spot, and a sample still out of reach gets a group at the middle of
# the samples around it that are out of reach too. A region narrower than
# the reach gets one line of groups along it instead.
proc cover_from {bounds reach with_flops offset} {
  global samples groups
  lassign $bounds x_low y_low x_high y_high
  lassign $offset x_offset y_offset
  set inside [lmap sample $samples {
    lassign $sample x y
    expr {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high && ![reached $x $y $reach] ? $sample : [continue]}
  }]
  set points {}

  # The lattice spans the samples, not the region's box, since rows may be
  # cut short of it (the spine band's outer rows).
  if {$offset ne "gaps" && [llength $inside] > 0} {
    set x_low [tcl::mathfunc::min {*}[lmap sample $inside {lindex $sample 0}]]
    set x_high [tcl::mathfunc::max {*}[lmap sample $inside {lindex $sample 0}]]
    set y_low [tcl::mathfunc::min {*}[lmap sample $inside {lindex $sample 1}]]
    set y_high [tcl::mathfunc::max {*}[lmap sample $inside {lindex $sample 1}]]
  }
  set width [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]
  # Reach is measured to a group's outline, so a line of groups along a
  # narrow region covers the group's own width and height more than a point
  # would: a sample at the region's edge, (width - group width) / 2 from the
  # outline across the line, is in reach up to reach - that + half the
  # group's extent along the line, on either side.
  set group_extent [expr {[lindex [group_rows $with_flops] 1] + [[$::db findMaster $::spare_tie_high] getWidth] + 3 * $::row_height}]
  if {$offset eq "gaps"} {
    # no lattice, only the samples still out of reach
  } elseif {$width < $reach} {
    set count [expr {int(ceil(double($height) / (2 * $reach - $width + $group_extent)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {$x_low + $width / 2}] [expr {$y_low + ($index + 0.5) * $height / $count}]]
    }
  } elseif {$height < $reach} {
    set count [expr {int(ceil(double($width) / (2 * $reach - $height + $group_extent)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {$x_low + ($index + 0.5) * $width / $count}] [expr {$y_low + $height / 2}]]
    }
  } else {
    set columns [expr {int(ceil(double($width) / $reach))}]
    set lines [expr {int(ceil(double($height) / $reach))}]
    set x_start [expr {$x_low + ($width - ($columns - 1) * $reach) / 2 + $x_offset * $reach}]
    set y_start [expr {$y_low + ($height - ($lines - 1) * $reach) / 2 + $y_offset * $reach}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column [expr {$line % 2}]} {$column < $columns} {incr column 2} {
        lappend points [list [expr {$x_start + $column * $reach}] [expr {$y_start + $line * $reach}]]
      }
    }
  }
  foreach point $points {
    lassign $point x y
    foreach sample $inside {
      if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
        place_group $x $y $bounds $with_flops
        break
      }
    }
  }

  set missed [lmap sample $inside {expr {[reached {*}$sample $reach] ? [continue] : $sample}}]
  while {[llength $missed] > 0} {
    lassign [lindex $missed 0] x y
    set near [lmap sample $missed {
      expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach ? $sample : [continue]}
    }]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sample $near {lindex $sample 0}]] / [llength $near]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sample $near {lindex $sample 1}]] / [llength $near]}]
    set half [expr {$reach / 2}]
    set best ""
    set most 0
    foreach target [list [list $centre_x $centre_y] [list $x $y] \
                      [list [expr {$x + $half}] [expr {$y + $half}]] [list [expr {$x + $half}] [expr {$y - $half}]] \
                      [list [expr {$x - $half}] [expr {$y + $half}]] [list [expr {$x - $half}] [expr {$y - $half}]]] {
      set width [expr {[lindex [group_rows $with_flops] 1] + [[$::db findMaster $::spare_tie_high] getWidth]}]
      set spot [free_spot {*}$target $width $bounds]
      if {$spot eq ""} {
        continue
      }
      lassign $spot bottom left
      set box [list {} $left $bottom [expr {$left + $width}] [expr {$bottom + 3 * $::row_height}]]
      if {[reach_of $x $y $box] > $reach} {
        continue
      }
      set count [llength [lmap sample $missed {expr {[reach_of {*}$sample $box] <= $reach ? 1 : [continue]}}]]
      if {$count > $most} {
        set best $target
        set most $count
      }
    }
    set added [llength $groups]
    if {$best eq "" || [place_group {*}$best $bounds $with_flops] eq ""} {
      error [format "no room for a spare group near (%.2f, %.2f)" [microns $x] [microns $y]]
    }
    set new [lrange $groups $added end]
    set missed [lmap sample $missed {
      lassign $sample x y
      foreach group $new {
        if {[reach_of $x $y $group] <= $reach} {
          set x ""
          break
        }
      }
      expr {$x eq "" ? [continue] : $sample}
    }]
  }
}

# Greedy cover: a group goes where it reaches the most samples still out of
# reach, judged on a coarser sample grid to keep the search short, until the
# coarse grid is covered. The fine samples that are left go to cover_from.
proc cover_greedy {bounds reach with_flops} {
  global samples groups
  lassign $bounds x_low y_low x_high y_high
  set coarse [expr {3 * $::step}]
  set open {}
  foreach sample $samples {
    lassign $sample x y
    if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high || [reached $x $y $reach]} {
      continue
    }
    dict set open [list [expr {$x / $coarse}] [expr {$y / $coarse}]] $sample
  }
  set open [dict values $open]
  while {[llength $open] > 0} {
    set best ""
    set most 0
    foreach candidate $open {
      lassign $candidate x y
      set count 0
      foreach sample $open {
        if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
          incr count
        }
      }
      if {$count > $most} {
        set best $candidate
        set most $count
      }
    }
    set added [llength $groups]
    if {[place_group {*}$best $bounds $with_flops] eq ""} {
      error [format "no room for a spare group near (%.2f, %.2f)" [microns [lindex $best 0]] [microns [lindex $best 1]]]
    }
    set group [lindex $groups $added]
    set open [lmap sample $open {expr {[reach_of {*}$sample $group] <= $reach ? [continue] : $sample}}]
  }
  cover_from $bounds $reach $with_flops gaps
}

# Of eight placements of the checkerboard, half a pitch apart, the one that
# needs the fewest groups is kept.
proc cover {bounds reach with_flops} {
  global free groups
  set best ""
  foreach offset {{0 0} {0.5 0} {1 0} {1.5 0} {0 0.5} {0.5 0.5} {1 0.5} {1.5 0.5}} {
    set saved [list $free $groups]
    cover_from $bounds $reach $with_flops $offset
    set count [expr {[llength $groups] - [llength [lindex $saved 1]]}]
    lassign $saved free groups
    if {$best eq "" || $count < $fewest} {
      set best $offset
      set fewest $count
    }
  }
  cover_from $bounds $reach $with_flops $best
}

# REGIONS
# A level without blocks is one region. At the top, the slices' outline
# splits the core into the bay (west), the register interface (east), the
# spine band between the slice rows and the pin strips north and south of
# them. The channels between slices and the band's outer rows next to the
# slices, where the spine's long wires and their repeaters run, hold no spares.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $blocks [[$inst getMaster] getName]] >= 0} {
    lappend slice_boxes [$inst getBBox]
  }
}

if {[llength $slice_boxes] == 0} {
  cover [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [expr {[dbu $spare_reach] - $step}] 1
} else {
  set west [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]]
  set band_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]]
  set south_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
  set north_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]

  foreach box $slice_boxes {
    foreach other $slice_boxes {
      if {[$other xMin] > [$box xMax] && [$other yMin] == [$box yMin]} {
        take_out [$box xMax] [$box yMin] [$other xMin] [$box yMax]
      }
    }
  }
  set keepout [dbu $spare_band_keepout]
  take_out $west $band_low $east [expr {$band_low + $keepout}]
  take_out $west [expr {$band_high - $keepout}] $east $band_high

  # The launch register stands east of the key RAMs at the band's height and
  # its bus leaves there for the band, so that stretch is kept clear too. A
  # group there took tracks from the bus and overflowed global routing.
  set launch_west [$core xMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $blocks [$master getName]] < 0} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set launch_west [expr {max($launch_west, [$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]))}]
    }
  }
  take_out $launch_west $band_low $west $band_high

  # Pin strips: groups without flops at the middles of equal stretches.
  foreach strip [list [list [$core yMin] $south_edge] [list $north_edge [$core yMax]]] {
    lassign $strip y_low y_high
    set stretches [expr {int(ceil(double($east - $west) / [dbu $spare_strip_pitch]))}]
    for {set index 0} {$index < $stretches} {incr index} {
      set x [expr {$west + ($index + 0.5) * ($east - $west) / $stretches}]
      if {[place_group $x [expr {($y_low + $y_high) / 2}] [list $west $y_low $east $y_high] 0] eq ""} {
        error [format "no room for a spare group in the pin strip at x = %.2f" [microns $x]]
      }
    }
  }

  # The band and the register interface first, since their groups also
  # reach into the bay.
  set reach [expr {[dbu $spare_reach] - $step}]
  cover [list $west $band_low $east $band_high] $reach 1
  cover [list $east [$core yMin] [$core xMax] [$core yMax]] $reach 1

  # The bay's RAMs leave columns free over the core's full height, the
  # ingress logic west of them and the compare logic east of them. A lattice
  # over the whole bay lands mostly on the RAMs and took twice the groups, so
  # each column gets one line of groups, and only what those leave out of
  # reach gets more.
  set columns [list [list [$core xMin] $west]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $blocks [$master getName]] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set west_halo [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set east_halo [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
    set columns [cut $columns [expr {[$box xMin] - $west_halo}] [expr {[$box xMax] + $east_halo}]]
  }
  foreach column $columns {
    lassign $column low high
    cover_from [list $low [$core yMin] $high [$core yMax]] $reach 1 {0 0}
  }
  cover_greedy [list [$core xMin] [$core yMin] $west [$core yMax]] $reach 1
}

# BUILD
# The tie cells stand at the left end of the bottom two rows.
foreach group $groups {
  lassign $group name left bottom right top with_flops
  lassign [group_rows $with_flops] rows
  set tie_width [[$db findMaster $spare_tie_high] getWidth]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set placed {}
  foreach level {high low} master [list $spare_tie_high $spare_tie_low] row {0 1} {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_tie_$level]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect [set $level]
      }
    }
    lappend placed [list $inst $row $left]
  }

  set counts {}
  foreach cells $rows row {0 1 2} {
    set at [expr {$left + $tie_width}]
    foreach master $cells {
      regexp {^([A-Z]+[0-9]*)} $master -> kind
      set kind [string tolower $kind]
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_[dict get $counts $kind]]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getSigType] eq "SIGNAL" && [[$pin getMTerm] getName] ne "CLK"} {
          $pin connect [set [tie_level $master]]
        }
      }
      lappend placed [list $inst $row $at]
      set at [expr {$at + [[$inst getMaster] getWidth]}]
    }
  }

  # Combinational cells and ties are held against repair. The flops are
  # left free, since the tree builder stops on a sink that it may not touch.
  foreach item $placed {
    lassign $item inst row at
    set y [expr {$bottom + $row * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    if {[lsearch -exact $spare_flop [[$inst getMaster] getName]] < 0} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $high $low] {
    $net setDoNotTouch 1
  }
}

# CLOCKS
# A spare flop is clocked from the port that clocks most registers of its
# placement region, or of the level where it stands in none. The tree builder
# then hangs it on the nearest leaf of that clock.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return $port
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc main_clock {insts} {
  set counts {}
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set port [clock_port $pin]
    if {$port ne ""} {
      dict incr counts [$port getName]
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  return $best
}

set level_clock [main_clock [$block getInsts]]
set region_clock {}
foreach region [$block getRegions] {
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
  }
  set clock [main_clock $members]
  if {$clock ne ""} {
    dict set region_clock $region $clock
  }
}

foreach group $groups {
  lassign $group name x_low y_low x_high y_high with_flops
  if {!$with_flops} {
    continue
  }
  set clock $level_clock
  dict for {region region_name} $region_clock {
    foreach box [$region getBoundaries] {
      if {$x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
        set clock $region_name
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_sdf* [$inst getName]]} {
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    }
  }
  dict lappend flop_clock $clock $name
}

# REPORT
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set full [llength [lmap group $groups {expr {[lindex $group 5] ? 1 : [continue]}}]]
puts [format "spare groups: %d, %d of them without flops" [llength $groups] [expr {[llength $groups] - $full}]]
dict for {clock names} $flop_clock {
  puts "spare flops on $clock: [expr {2 * [llength $names]}]"
}
puts [format "spare area %.1f um2, %.2f%% of %.1f um2 of standard cells before placement (cap %.0f%%, judged on the placed layout)" \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area [expr {100 * $spare_area_cap}]]
foreach group $groups {
  lassign $group name x_low y_low x_high y_high
  puts [format "  %s at (%.3f, %.3f)" $name [microns $x_low] [microns $y_low]]
}

global_connect
write_db $build/3_spares.odb
