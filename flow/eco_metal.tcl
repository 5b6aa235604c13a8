set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_db $build/eco_0_start.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build/eco_plan.tcl

set block [ord::get_db_block]

proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach port [$net getBTerms] {
    lappend pins [list PIN [$port getName]]
  }
  return [lsort $pins]
}

# BEFORE
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [pins_of $net]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# Spare cells and their tie nets are held against repair, which the edits
# must pass. Only pins move: no cell is added, removed, moved or resized.
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set flags [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held flag $flags {
    $object setDoNotTouch $flag
  }
  puts "eco: $inst_name/$pin to $net_name"
}

# CHANGED NETS
# They must be exactly the nets that the count named before the edits.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [pins_of $net]} {
    lappend changed $name
  }
}
set counted [lsort $eco_nets]
if {[lsort $changed] ne $counted} {
  error "eco: changed nets [lsort $changed] differ from the count $counted"
}
foreach inst [$block getInsts] {
  if {[dict get $placed [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: [$inst getName] moved or resized"
  }
}
puts "eco: [llength $changed] nets to route, as counted"

# HELD WIRES
# Every other routed net becomes special wiring for the router, shape for
# shape, and gets its own wire back afterwards.
set held_wires {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held_wires $name $wire
}
puts "eco: [dict size $held_wires] nets held"

# ROUTE
# The changed nets lose their wires, and the router sees only them.
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_route.drc.rpt -verbose 1

# RESTORE
dict for {name wire} $held_wires {
  set net [$block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

# CHECKS
foreach net [$block getNets] {
  if {[$net getName] in $changed && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wire"
  }
}
drt::check_drc -output_file $build/reports/eco_final.drc.rpt
check_antennas -report_file $build/reports/eco_final.antenna.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING
extract_for_timing 9_route
report_flop_skew
write_stage_reports eco_final

# NEW PATHS
# The worst setup and hold path through each routed net, at each corner, with
# the wires as routed.
set table [open $build/reports/eco_paths.txt w]
puts $table [format "%-24s %8s %-5s %8s %8s %s" net length corner setup hold "worst setup path"]
foreach name $changed {
  set net [$block findNet $name]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / 1000.0}]
  if {[llength [get_nets -quiet $name]] == 0} {
    continue
  }
  foreach corner $corners {
    set slacks {}
    set through {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner -sort_by_slack] 0]
      if {$path eq ""} {
        lappend slacks none
      } else {
        lappend slacks [format %.1f [get_property $path slack]]
        if {$side eq "max"} {
          set through "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
      }
    }
    puts $table [format "%-24s %8.1f %-5s %8s %8s %s" $name $length $corner {*}$slacks $through]
  }
}
close $table
