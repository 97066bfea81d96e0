# ===========================================================================
# clock_report.tcl: insertion delay, skew and tree size per clock
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set stage   [expr {[info exists ::env(DTU_STAGE)]     ? $::env(DTU_STAGE)     : "06_eco"}]
set corner  [expr {[info exists ::env(DTU_CORNER)]    ? $::env(DTU_CORNER)    : "slow"}]
set out_dir [expr {[info exists ::env(DTU_CLOCK_DIR)] ? $::env(DTU_CLOCK_DIR) : $report_dir}]
file mkdir $out_dir

set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

open_stage $stage $corner
set ::clock_tree_built 1
read_sdc $sdc(func)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# Extraction reaches timing through a SPEF, which is not kept
set routed [is_routed]
if {$routed} {
    set spef $out_dir/clock_${stage}_$corner.spef
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires "routed wires, extracted with [file tail $rc_rules($corner)]"
} else {
    set_wire_estimates
    estimate_parasitics -placement
    set wires "placement estimates, wire length as half the perimeter of each net's pins"
}

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Buffers, clock gates, nets and sinks below a clock port. Without
# through_gates the walk ends at the clock gates, which leaves the part of
# the tree that keeps running while every gate is closed.
proc clock_tree {port through_gates} {
    global repeater_masters clock_gate_masters flop_masters scan_masters
    set block [ord::get_db_block]
    set tree [dict create buffers {} gates {} nets {} registers {} macros {} others {}]
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        dict lappend tree nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[matches [$master getName] $clock_gate_masters]} {
                dict lappend tree gates $inst
                if {!$through_gates} continue
            } elseif {[matches [$master getName] $repeater_masters]} {
                dict lappend tree buffers $inst
            } else {
                if {[$master isBlock]} {
                    dict lappend tree macros $inst
                } elseif {[matches [$master getName] [concat $flop_masters $scan_masters]]} {
                    dict lappend tree registers $inst
                } else {
                    dict lappend tree others $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $tree
}

# Routed length in microns, or half the perimeter of the pins' box
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [um [$wire getLength]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc tree_length {tree} {
    set length 0.0
    foreach net [dict get $tree nets] {
        set length [expr {$length + [net_length $net]}]
    }
    return $length
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Early and late rise arrival differ only by the derates, so their mean is
# the arrival without them
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

set port_registers [dict create]
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

set rows {}
set times [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[matches $master $clock_gate_masters]} continue
    set clock [clock_of_pin $pin]
    if {$clock eq ""} continue
    set time [arrival $pin]
    if {$time eq ""} {
        error "clock report: no arrival at [get_full_name $pin]"
    }
    set name [get_full_name $cell]
    if {$master eq $sram_master} {
        set kind macro
    } elseif {[dict exists $port_registers $name]} {
        set kind port
    } else {
        set kind register
    }
    dict lappend times $clock,$kind $time
    lappend rows [list $clock $name $kind $time]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    if {![dict exists $times $clock,register] && ![dict exists $times $clock,port]} {
        error "clock report: no register clocked by $clock"
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread_line {label values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%-6s %9d %9.3f %9.3f %9.3f %9.3f" $label [llength $values] $low [mean $values] $high [expr {$high - $low}]]
}

# ---------------------------------------------------------------------------
# Register table
# ---------------------------------------------------------------------------

set clock_mean [dict create]
foreach clock $clocks {
    set values {}
    foreach kind {register port} {
        if {[dict exists $times $clock,$kind]} { lappend values {*}[dict get $times $clock,$kind] }
    }
    dict set clock_mean $clock [mean $values]
}

set table $out_dir/clock_${stage}_$corner.tsv
set out [open $table w]
puts $out [join {clock cell kind arrival_ns from_mean_ns} \t]
foreach row [lsort -index 0 [lsort -index 3 -real $rows]] {
    lassign $row clock name kind time
    puts $out [join [list $clock $name $kind [format %.4f $time] \
        [format %+.4f [expr {$time - [dict get $clock_mean $clock]}]]] \t]
}
close $out

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set lines {}
lappend lines "Clock report of $stage at the $corner corner, on $wires."
lappend lines "Arrivals are rise arrivals without derate, in ns. Each register is listed in [file tail $table]."
lappend lines ""
lappend lines "Insertion delay and skew over all registers"
lappend lines [format "%-6s %9s %9s %9s %9s %9s" clock registers min mean max spread]
foreach clock $clocks {
    set values {}
    foreach kind {register port} {
        if {[dict exists $times $clock,$kind]} { lappend values {*}[dict get $times $clock,$kind] }
    }
    lappend lines [spread_line $clock $values]
}
lappend lines ""
lappend lines "Port registers, which a port reaches or which drive a port with no register between"
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s" clock registers min mean max spread from_mean]
foreach clock $clocks {
    if {![dict exists $times $clock,port]} continue
    set values [dict get $times $clock,port]
    set gap 0.0
    foreach time $values {
        set gap [expr {max($gap, abs($time - [dict get $clock_mean $clock]))}]
    }
    lappend lines "[spread_line $clock $values] [format %9.3f $gap]"
}
lappend lines ""
lappend lines "SRAM clock pins"
lappend lines [format "%-6s %9s %9s %9s %9s %9s" clock pins min mean max spread]
foreach clock $clocks {
    if {[dict exists $times $clock,macro]} {
        lappend lines [spread_line $clock [dict get $times $clock,macro]]
    }
}

# Clock sources are ports, so each tree starts at a pin of the block
set lines_tree {}
set lines_free {}
foreach clock $clocks {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set whole [clock_tree $port 1]
    set free  [clock_tree $port 0]
    lappend lines_tree [format "%-6s %9d %9d %9d %11.1f %9d %9d %9d" $clock \
        [llength [dict get $whole buffers]] [llength [dict get $whole gates]] [llength [dict get $whole nets]] \
        [tree_length $whole] [llength [dict get $whole registers]] [llength [dict get $whole macros]] \
        [llength [dict get $whole others]]]
    lappend lines_free [format "%-6s %9d %9d %11.1f %9d %9d %9d" $clock \
        [llength [dict get $free buffers]] [llength [dict get $free nets]] [tree_length $free] \
        [llength [dict get $free gates]] [llength [dict get $free registers]] [llength [dict get $free macros]]]
}
lappend lines ""
lappend lines "Clock trees from the port, wire in um"
lappend lines [format "%-6s %9s %9s %9s %11s %9s %9s %9s" clock buffers gates nets wire registers macros others]
lappend lines {*}$lines_tree
lappend lines ""
lappend lines "Free-running part, from the port down to the clock gates, wire in um"
lappend lines [format "%-6s %9s %9s %11s %9s %9s %9s" clock buffers nets wire gates registers macros]
lappend lines {*}$lines_free

set report $out_dir/clock_${stage}_$corner.rpt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
