set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}
foreach block $blocks {
  read_lef build/$block/$block.lef
}
read_def build/$level/final.def

set block [ord::get_db_block]

# USED SPARES
# An ECO layout's picture marks each spare group that it took with a square on
# the pad layer, which no net uses, drawn in this session only.
if {[info exists ::env(MARK)]} {
  set source [open $::env(MARK)]
  set names [split [string trim [read $source]] "\n"]
  close $source
  set groups {}
  foreach name $names {
    regexp {^(spare_\d+)_} $name -> group
    set box [[$block findInst $name] getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x_low y_low x_high y_high
      dict set groups $group [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set size [expr {[[$block getDieArea] dx] / 40}]
  set line [expr {[[$block getDieArea] dx] / 250}]
  set net [odb::dbNet_create $block used_spares]
  $net setSpecial
  set marker [odb::dbSWire_create $net ROUTED]
  set layer [[[ord::get_db] getTech] findLayer Pad]
  dict for {group box} $groups {
    lassign $box x_low y_low x_high y_high
    set x_low [expr {($x_low + $x_high) / 2 - $size}]
    set x_high [expr {$x_low + 2 * $size}]
    set y_low [expr {($y_low + $y_high) / 2 - $size}]
    set y_high [expr {$y_low + 2 * $size}]
    odb::dbSBox_create $marker $layer $x_low $y_low $x_high [expr {$y_low + $line}] NONE
    odb::dbSBox_create $marker $layer $x_low [expr {$y_high - $line}] $x_high $y_high NONE
    odb::dbSBox_create $marker $layer $x_low $y_low [expr {$x_low + $line}] $y_high NONE
    odb::dbSBox_create $marker $layer [expr {$x_high - $line}] $y_low $x_high $y_high NONE
  }
}

# About 800 pixels across, margin included.
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 750.0}] $::env(PICTURE)
