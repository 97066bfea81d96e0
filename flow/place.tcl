# ===========================================================================
# place.tcl: placement and scan stitching of dtu
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 02_pdn
read_sdc $sdc(func)
source [file join [file dirname [info script]] reports.tcl]
read_reserve
set_wire_estimates

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Logic stays out of the strips and channels: hard twins of the soft
# blockages hold it off through global placement and a first legalization,
# which also catches the registers that timing-driven placement spreads
# along long paths.  The twins go before repair, so that repeaters can
# still use the strips, and every later legalization keeps logic out by
# legalize.
set hard_twins {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard_twins [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set start [clock seconds]
global_placement {*}$place_options -density $place_density
puts "place: global placement took [expr {[clock seconds] - $start}] s"
detailed_placement

foreach blockage $hard_twins {
    odb::dbBlockage_destroy $blockage
}

source [file join [file dirname [info script]] spares.tcl]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Clock root of a register: walk back through buffers, inverters and clock
# gates to the port
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set pin [$driver findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set root [clock_root [$pin getNet]]
                    break
                }
            }
        }
    }
    set clock_root_of($net) $root
    return $root
}

# Chains fan out from the scan pins in wedges of equal count.  Each wedge
# is walked outwards in bands, back and forth, and the chain takes every
# other flop on the way out and the rest on the way back.  The scan ports
# are timed in functional mode, so every chain starts and ends at flops
# taken from those nearest the pins: a wedge that lay wholly in the model,
# 1.3 mm from the pins, missed the port budget (run 13).
set pin_x {}
set pin_y {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set origin_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
set origin_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set band [dbu $scan_band]

set flops(clk)  {}
set flops(hclk) {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_scan 0
    foreach pattern $scan_masters {
        if {[string match $pattern $master]} { set is_scan 1 }
    }
    if {!$is_scan} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N] }
    set domain [clock_root [$clock_pin getNet]]
    if {![info exists flops($domain)]} {
        error "scan: [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    lappend flops($domain) [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $band)}] $inst [expr {hypot($dx, $dy)}]]
}

set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-6s %8s  %s" chain domain length "first .. last"]
foreach domain {clk hclk} {
    set by_distance [lsort -real -index 3 $flops($domain)]
    set end_count [expr {2 * $chain_count($domain)}]
    set ends [lrange $by_distance 0 [expr {$end_count - 1}]]
    set by_angle [lsort -real -index 0 [lrange $by_distance $end_count end]]
    set count [llength $by_angle]
    for {set part 0} {$part < $chain_count($domain)} {incr part} {
        set chain [expr {$chain_first($domain) + $part}]
        set first [expr {$part * $count / $chain_count($domain)}]
        set last  [expr {($part + 1) * $count / $chain_count($domain) - 1}]

        # Bands outwards, alternate bands turned back (lsort is stable)
        set walk {}
        foreach entry [lrange $by_angle $first $last] {
            lassign $entry angle ring inst
            lappend walk [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $walk]] { lindex $entry 2 }]
        set outward {}
        set inward {}
        foreach {even odd} $ordered {
            lappend outward $even
            if {$odd ne ""} { lappend inward $odd }
        }
        set head [lindex $ends [expr {2 * $part}] 2]
        set tail [lindex $ends [expr {2 * $part + 1}] 2]
        set members [concat [list $head] $outward [lreverse $inward] [list $tail]]

        # A synchronizer's first stage may not drive the scan output
        for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
            if {![regexp $sync_first_regexp [[lindex $members $index] getName]]} break
        }
        if {$index != [llength $members] - 1} {
            set keep [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend members $keep
        }

        # Stitch Q to SCD, from the gated scan input on
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set in_gate [odb::dbInst_create $block [$db findMaster $scan_port_gate] "scan_in_gate_$chain"]
        [$in_gate findITerm A] connect [$scan_in getNet]
        [$in_gate findITerm B] connect [[$block findBTerm scan_en] getNet]
        set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
        [$in_gate findITerm X] connect $previous
        $in_gate setLocation {*}[[lindex $members 0] getLocation]
        $in_gate setPlacementStatus PLACED
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
            }
            set previous [$q getNet]
        }

        # The scan output takes a gate of its own in place of its tie
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            $iterm disconnect
            set unused 1
            foreach pin [$driver getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set unused 0 }
            }
            if {$unused} { odb::dbInst_destroy $driver }
        }
        set gate [odb::dbInst_create $block [$db findMaster $scan_port_gate] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
        [$gate findITerm X] connect $out_net
        $gate setLocation {*}[[lindex $members end] getLocation]
        $gate setPlacementStatus PLACED

        puts $chain_report [format "%-6d %-6s %8d  %s .. %s" $chain $domain [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $chain_report

# Ties left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_padding_master} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
}

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters $tie_padding_master -left 1 -right 1
legalize
check_placement

# Scan port gates and repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_design_area
puts "place: done after [expr {[clock seconds] - $start}] s"

save_stage 03_place
write_verilog $flow_dir/${design}_placed.v
