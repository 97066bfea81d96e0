# ===========================================================================
# place_checks.tcl: constraints, macros and supplies after placement
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

set mode  [expr {[info exists ::env(DTU_MODE)] ? $::env(DTU_MODE) : "func"}]
set stage 03_place

open_stage $stage slow
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A name in the constraints that matches nothing shows as a warning while
# they are read; the log check fails on it.
puts "checks: begin constraints $mode"
read_sdc $sdc($mode)
set_wire_estimates
estimate_parasitics -placement
puts "checks: end constraints $mode"

puts "checks: begin setup $mode"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "checks: end setup $mode"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
puts "checks: begin macros $mode"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "checks: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "checks: macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "checks: macro $name is off the manufacturing grid at $x $y"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "checks: macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}
puts "checks: [expr {[llength $boxes] / 2}] macros seen"
puts "checks: end macros $mode"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set supply_pins 0
puts "checks: begin supplies $mode"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
puts "checks: $supply_pins supply pins seen"
puts "checks: end supplies $mode"
