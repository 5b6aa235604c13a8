set signoff $::env(SIGNOFF)
set activity $::env(ACTIVITY)
set out $::env(OUT)
set clock_only [expr {[info exists ::env(CLOCK_ONLY)] && $::env(CLOCK_ONLY)}]
file mkdir $out

# LIBRARIES
# The corner of sign-off's power: the kit's TT libraries of the three flavours
# in use, and sign-off's own views of the macros.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]] {
    read_liberty $lib
}
foreach lib [lsort [glob $signoff/power/macro*.lib]] {
    read_liberty $lib
}

# LAYOUT AND PARASITICS
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/TT.spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
    puts "Error: $spef uses the divider $divider, and the flat names are read with /"
    exit 1
}
read_spef $spef

# Sign-off writes the port loads and drivers in ns and pF, while the kit's
# libraries set ps and fF as the default units.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# ACTIVITY
# A SAIF net's activity goes on every pin of the net of that name, and on the
# input port of that name.
if {[file extension $activity] eq ".saif"} {
    set scope [split $::env(SCOPE) /]
    set path {}
    set depth 0
    set opened {}
    set duration 0
    set count 0
    set handle [open $activity]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
            if {$path eq $scope} {
                set net([string map {\\ {}} $name]) [list $t1 $tc]
                incr count
            }
            continue
        }
        if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue
        if {[regexp {^\(TIMESCALE 1 ps\)$} $line]} continue
        if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            incr depth
            lappend path [string map {\\ {}} $name]
            lappend opened $depth
            continue
        }
        if {[regexp {^\((SAIFILE|NET)$} $line]} {
            incr depth
            continue
        }
        if {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\M.*\)$} $line]} continue
        if {$line eq ")"} {
            if {[lindex $opened end] == $depth} {
                set path [lrange $path 0 end-1]
                set opened [lrange $opened 0 end-1]
            }
            incr depth -1
            continue
        }
        if {$line eq ""} continue
        puts "Error: $activity: cannot read the line: $line"
        exit 1
    }
    close $handle
    if {$depth != 0 || $duration == 0 || $count == 0} {
        puts "Error: $activity has no duration or no nets in [join $scope /], or is truncated"
        exit 1
    }
    puts "SAIF $count nets in [join $scope /], duration $duration ps"

    # Density in transitions per ns.
    set span [expr {$duration / 1000.0}]
    foreach one [get_nets *] {
        set name [string map {\\ {}} [get_full_name $one]]
        if {![info exists net($name)]} continue
        lassign $net($name) high toggles
        set pins [get_pins -quiet -of_objects $one]
        set density [expr {$toggles / $span}]
        set duty [expr {double($high) / $duration}]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
} else {
    # Sign-off's activity script keeps its table in this namespace.
    namespace eval ::so {}
    source $activity
}

# ANNOTATION CHECK
set pins 0
set missing [open $out/unannotated.txt w]
set left 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user saif}} {
            puts $missing [get_full_name $pin]
            incr left
        }
    }
}
close $missing
puts "ANNOTATED [expr {$pins - $left}] of $pins pins"
if {$left > 0.05 * $pins} {
    puts "Error: $left of $pins pins have no activity from $activity"
    exit 1
}

# CELL VIEWS
set registers {}
set cells [open $out/cells.tsv w]
puts $cells "cell\tpin\tdirection\tclock\tregister_clock\tbuffer\tinverter"
set used {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} { dict set used [get_property $inst ref_name] 1 }
}
foreach name [lsort [dict keys $used]] {
    set cell [lindex [get_lib_cells */$name] 0]
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        set register_clock [get_property $lib_pin is_register_clock]
        if {$register_clock} { dict lappend registers $name [get_name $lib_pin] }
        puts $cells [join [list $name [get_name $lib_pin] [get_property $lib_pin direction] \
            [get_property $lib_pin is_clock] $register_clock \
            [get_property $cell is_buffer] [get_property $cell is_inverter]] \t]
    }
}
close $cells

# CLOCK PINS ONLY
# The data, scan and output pins keep their duty, so that state-dependent
# clock-pin tables are weighted as in the full run.
if {$clock_only} {
    set held {}
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        if {![dict exists $registers $cell]} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_property $pin lib_pin_name] in [dict get $registers $cell]} continue
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
    }
    # Reading an activity after a change propagates the whole design again,
    # so every duty is read before the first change.
    foreach {pin duty} $held {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    puts "HELD [expr {[llength $held] / 2}] register pins"
}

# INSTANCE POWER
set name [expr {$clock_only ? "clock.tsv" : "power.tsv"}]
set table [open $out/$name w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts "WROTE $out/$name"
