# ===========================================================================
# views_timing_check.tcl: read hand-off Liberty and SDC back in sta
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [expr {[info exists ::env(DTU_HANDOFF_DIR)] ? $::env(DTU_HANDOFF_DIR) : "build/views"}]
set mode        [expr {[info exists ::env(DTU_MODE)] ? $::env(DTU_MODE) : ""}]
set faults      {}

# Port bits of a cell, without the names of its buses
proc port_bits {names} {
    set bits {}
    foreach name $names {
        if {[lsearch -glob $names "$name\\\[*"] < 0} { lappend bits $name }
    }
    return [lsort $bits]
}

read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_liberty $sram_lib(fast)
read_verilog $handoff_dir/$design.v
link_design $design
set netlist_ports [port_bits [lmap port [get_ports *] { get_full_name $port }]]

# ---------------------------------------------------------------------------
# Mode constraints on the final netlist
# ---------------------------------------------------------------------------

if {$mode ne ""} {
    read_sdc $handoff_dir/${design}_$mode.sdc
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clocks ne {clk hclk}} { lappend faults "clocks $clocks" }
    puts "timing check: ${design}_$mode.sdc, clocks $clocks, [llength $netlist_ports] ports on the netlist"

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

} else {
    set lef_pins [split [string trim [read [set in [open $handoff_dir/work/abstract_pins.txt]]]] \n]
    close $in
    if {[lsort $lef_pins] ne $netlist_ports} { lappend faults "abstract pins differ from the netlist ports" }

    foreach library [concat [lmap corner {slow typical fast} { string cat ${design}_$corner }] \
                            [lmap corner {slow typical fast} { string cat ${design}_shift_$corner }]] {
        set file $handoff_dir/$library.lib
        read_liberty $file
        set cell [lindex [get_lib_cells -quiet $library/$design] 0]
        if {$cell eq ""} {
            lappend faults "$file holds no cell $design"
            continue
        }
        set pins [port_bits [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
        if {$pins ne $netlist_ports} { lappend faults "$file pins differ from the netlist ports" }
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] { incr arcs }
        if {!$arcs} { lappend faults "$file has no timing arcs" }
        puts "timing check: $file, [llength $pins] pins, $arcs arc sets"
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "timing check: $fault" }
    puts "timing check: FAIL"
    exit 1
}
puts "timing check: pass"
