source flow/load.tcl
open_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# RESET SYNCHRONIZERS
# Both stages behind an asynchronous reset pin stay plain flops, off the chains,
# and so does the first stage of every synchronizer.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![string match DFF* [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[lindex $outputs 0] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set off_chain {}
foreach port $reset_ports {
  foreach load [loads_through_buffers [[$block findBTerm $port] getNet]] {
    set first [$load getInst]
    if {[[$load getMTerm] getName] ne "D"} {
      continue
    }
    lappend off_chain $first
    set output [$first findITerm QN]
    if {$output eq "NULL"} {
      set output [$first findITerm Q]
    }
    foreach follower [loads_through_buffers [$output getNet]] {
      if {[[$follower getMTerm] getName] eq "D"} {
        lappend off_chain [$follower getInst]
      }
    }
  }
}

# SWAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[lsearch -exact $off_chain $inst] >= 0 || [string match *.first_stage* [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set placed [$inst isPlaced]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set held [lmap net [dict values $nets] {expr {$net ne "NULL" && [$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $held {
      $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    foreach net $held {
      $net setDoNotTouch 1
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }

    # A flop placed at the floorplan (a synchronizer's second stage) keeps its place.
    if {$placed} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
    continue
  }
  set cell [get_lib_cells -quiet */$master_name]
  if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
      && ![string match SDF* $master_name]} {
    if {![string match DFFASR* $master_name]} {
      error "[$inst getName] ($master_name) is a register with no scan twin"
    }
    lappend kept [$inst getName]
  }
}

puts "scan flops: $swapped swapped, [llength $kept] left off the chains"
foreach name $kept {
  puts "  off chain: $name"
}

global_connect
write_db $build/3_scan.odb
