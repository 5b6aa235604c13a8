# SLICE TRUNK
# An H-tree from the clock pin over the slice 1-2 channel: down to the spine
# centre, west and east to the middle of the slice pairs 0-1 and 2-3, then to
# each column, where one buffer drives the slice above and the slice below.
# Every level has equal wires and loads. The tree built for the top's own
# registers hangs from the spine centre too, and delay buffers ahead of one
# branch or the other bring both levels' registers level.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

set slices [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> number_a
  regexp {(\d+)$} [$b getName] -> number_b
  expr {$number_a - $number_b}
}}} [dict keys $block_clock]]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Column x of each slice pair, and the height of the spine centre.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [centre_of [[[lindex $slices $column] findITerm $block_clock_pin] getBBox]] x_north
  lassign [centre_of [[[lindex $slices [expr {$column + 4}]] findITerm $block_clock_pin] getBBox]] x_south
  if {$x_north != $x_south} {
    error "slices $column and [expr {$column + 4}] have their clock pins at different x"
  }
  lappend column_x $x_north
}
set spine_y [expr {([[[lindex $slices 0] getBBox] yMin] + [[[lindex $slices 4] getBBox] yMax]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# One clock buffer at a place in dbu, driven by the given net. The legalizer
# moves it to the nearest free site.
proc trunk_buffer {name x y input} {
  global block trunk_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  return $output
}

# The tree's own root buffer, which stands at the port, gives way to a
# buffer at the spine centre, so the top's tree starts where the slices'
# trunk splits.
set top_loads {}
foreach iterm [$port_net getITerms] {
  set root [$iterm getInst]
  set root_net [output_net $root]
  if {[is_tree_buffer $root] && $root_net ne "NULL"} {
    foreach load [$root_net getITerms] {
      if {[$load isInputSignal]} {
        lappend top_loads $load
        $load disconnect
      }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
  } else {
    lappend top_loads $iterm
    $iterm disconnect
  }
}

lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] entry_x entry_y
set entry_y [expr {$entry_y - round($port_strip / 2 * $dbu)}]
set entry_net [trunk_buffer clk_trunk_entry $entry_x $entry_y $port_net]
set centre_net [trunk_buffer clk_trunk_centre $centre_x $spine_y $entry_net]
set slices_net [trunk_buffer clk_trunk_slices $centre_x $spine_y $centre_net]
set side_net(west) [trunk_buffer clk_trunk_west $west_x $spine_y $slices_net]
set side_net(east) [trunk_buffer clk_trunk_east $east_x $spine_y $slices_net]
for {set column 0} {$column < 4} {incr column} {
  set side [expr {$column < 2 ? "west" : "east"}]
  set column_net [trunk_buffer clk_trunk_column$column [lindex $column_x $column] $spine_y $side_net($side)]
  foreach slice [list [lindex $slices $column] [lindex $slices [expr {$column + 4}]]] {
    [$slice findITerm $block_clock_pin] connect $column_net
  }
}
set top_net [trunk_buffer clk_trunk_top $centre_x $spine_y $centre_net]
foreach iterm $top_loads {
  $iterm connect $top_net
}

# INGRESS COLUMN
# The column west of the key RAMs lies under the bump column at x = 25 um,
# whose VDD bumps stand every 100 um, so its stretches midway between them
# are up to 56 um from VDD. The tree's buffers there move towards the nearer
# VDD bump to half their distance in y, which puts every one within 25 um of
# it and keeps their order. The RAM clock buffers stay by their pins.
set bump_pitch 50.0
set first_bump 25.0
set reach 25.0

set column_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set west [expr {double([[$inst getBBox] xMin]) / $dbu - $macro_halo}]
    if {$column_east eq "" || $west < $column_east} {
      set column_east $west
    }
  }
}

set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set vdd_rows {}
for {set y $first_bump} {$y < $die_height} {set y [expr {$y + 2 * $bump_pitch}]} {
  lappend vdd_rows $y
}

set moved 0
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst] || [string match clkbuf_ram* [$inst getName]]} {
    continue
  }
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {double($x) / $dbu >= $column_east} {
    continue
  }
  set centre [expr {(double($y) + [[$inst getMaster] getHeight] / 2.0) / $dbu}]
  set bump ""
  foreach row $vdd_rows {
    if {$bump eq "" || abs($row - $centre) < abs($bump - $centre)} {
      set bump $row
    }
  }
  if {abs($centre - $bump) <= $reach} {
    continue
  }
  set target [expr {$bump + ($centre - $bump) / 2}]
  $inst setLocation $x [expr {round($target * $dbu - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  puts [format "%s moved from y %.1f to %.1f um, VDD bump at %.0f um" [$inst getName] $centre $target $bump]
  incr moved
}
puts [format "ingress column (x < %.1f um): %d clock buffers moved towards the VDD bumps" $column_east $moved]

# INSERTION DELAY
# Mean latency inside a slice at its clock pin, from the slice view's clock
# tree paths, midway between early and late, at the slew the pin sees.
proc view_insertion {corner slew} {
  global blocks block_clock_pin
  set source [open build/[lindex $blocks 0]/[lindex $blocks 0]_$corner.lib]
  set text [read $source]
  close $source
  set start [string first "pin(\"$block_clock_pin\")" $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set time [lindex $values end]
    for {set step 1} {$step < [llength $index]} {incr step} {
      if {$slew <= [lindex $index $step]} {
        set low [lindex $index [expr {$step - 1}]]
        set high [lindex $index $step]
        set share [expr {($slew - $low) / ($high - $low)}]
        set time [expr {[lindex $values [expr {$step - 1}]] * (1 - $share) + [lindex $values $step] * $share}]
        break
      }
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

# Slice registers against the top's own registers; a positive gap means the
# top's registers are early. The slice's tree and the top's scale apart
# between corners, so the mean of the slow and fast gaps sets the chain: with
# the slow gap alone the slices stood 23 ps early at the fast corner, and the
# copy outputs, which meet hold by that margin, took hold buffers.
proc trunk_gap {} {
  global slices block_clock_pin corners
  estimate_parasitics -placement
  foreach corner $corners {
    set total 0.0
    foreach slice $slices {
      set pin [get_pins [$slice getName]/$block_clock_pin]
      set total [expr {$total + [pin_arrival $pin $corner] + [view_insertion $corner [get_property $pin slew_max_rise]]}]
    }
    set slice_mean [expr {$total / [llength $slices]}]
    set times [dict values [flop_arrivals core_clk $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "trunk %s: slice registers %.1f ps, top registers %.1f ps" $corner $slice_mean $top_mean]
    set gap($corner) [expr {$slice_mean - $top_mean}]
  }
  return [expr {($gap(slow) + $gap(fast)) / 2}]
}

set gap [trunk_gap]
set step 0
while {abs($gap) > $trunk_tolerance && $step < 12} {
  set loads [get_pins [expr {$gap > 0 ? "clk_trunk_top/A" : "clk_trunk_slices/A"}]]
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
    -location [list [expr {double($centre_x) / $dbu}] [expr {double($spine_y) / $dbu}]] \
    -buffer_name clk_trunk_delay -net_name clk_trunk_delay
  incr step
  set gap [trunk_gap]
}
foreach net [$block getNets] {
  if {[string match clk_trunk_delay* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts [format "trunk: %d delay buffers, gap %.1f ps" $step $gap]
