# ===========================================================================
# views_abstract_check.tcl: read the block abstract back and check it
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [expr {[info exists ::env(DTU_HANDOFF_DIR)] ? $::env(DTU_HANDOFF_DIR) : "build/views"}]
set pin_layers  {met1 met2 met3 met4}
set faults      {}

read_lef $tech_lef
read_lef $handoff_dir/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "abstract check: no macro $design in $handoff_dir/$design.lef"
    exit 1
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# Signal pins on met1 to met4, each touching an edge of the block
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
        continue
    }
    lappend signal_pins $name
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend faults "$name on $layer"
            }
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                set on_edge 1
            }
        }
    }
    if {!$on_edge} { lappend faults "$name off the block edge" }
}

set obstruction_layers {}
foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
}

if {![llength $signal_pins]}        { lappend faults "no signal pins" }
if {[llength $supply_pins] < 2}     { lappend faults "supply pins: $supply_pins" }
if {![dict size $obstruction_layers]} { lappend faults "no obstructions" }

set out [open $handoff_dir/work/abstract_pins.txt w]
puts $out [join [lsort $signal_pins] \n]
close $out

puts [format "abstract check: %s %.2f x %.2f um, class %s, %d signal pins, supply %s" $design \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType] \
    [llength $signal_pins] [lsort $supply_pins]]
puts "abstract check: obstructions [lsort -stride 2 $obstruction_layers]"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "abstract check: $fault" }
    puts "abstract check: FAIL, [llength $faults] faults"
    exit 1
}
puts "abstract check: pass"
