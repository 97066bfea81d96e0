# ===========================================================================
# cts.tcl: scan enable tree, clock trees and timing repair
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set start [clock seconds]
open_stage 03_place
read_sdc $sdc(func)

set_wire_rc -signal -resistance [lindex $wire_rc(signal) 0] -capacitance [lindex $wire_rc(signal) 1]
set_wire_rc -clock  -resistance [lindex $wire_rc(clock) 0]  -capacitance [lindex $wire_rc(clock) 1]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_padding_master -left 1 -right 1

set block [ord::get_db_block]
set db    [ord::get_db]
set summary $report_dir/cts.summary
file delete $summary

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

set scan_fanout       16
set scan_leaf_cell    sky130_fd_sc_hd__buf_4
set scan_trunk_cell   sky130_fd_sc_hd__buf_8

# Placement repair leaves scan_en as a chain of repeaters with over 1 ns of
# slew at the far flops, because case analysis hides the net in both modes.
# The repeaters are taken out and the SCE pins get a tree of their own.
set scan_root [[$block findBTerm $scan_enable_port] getNet]
set scan_loads {}
set doomed {}
set removed 0
set pending [list [list $scan_root 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set is_repeater [regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]
        if {!$is_repeater} {
            if {[[$iterm getMTerm] getName] ne "SCE"} {
                error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], not a scan enable"
            }
            if {$inverted} {
                error "scan_en reaches [$inst getName] inverted"
            }
            lappend scan_loads $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
            }
        }
        lappend doomed $inst
    }
}
foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $scan_root
}
foreach inst $doomed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $scan_root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "scan_en: $removed repeaters removed, [llength $scan_loads] scan enables"

# Cut a set of pins into compact groups of at most $size: columns by x,
# then runs by y within each column
proc pin_groups {iterms size} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend points [list $x $y $iterm]
    }
    set count   [llength $points]
    set groups  [expr {int(ceil(double($count) / $size))}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set by_x    [lsort -integer -index 0 $points]
    set result  {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last  [expr {($column + 1) * $count / $columns - 1}]
        set by_y  [lsort -integer -index 1 [lrange $by_x $first $last]]
        set runs  [expr {int(ceil(double([llength $by_y]) / $size))}]
        for {set run 0} {$run < $runs} {incr run} {
            set from [expr {$run * [llength $by_y] / $runs}]
            set to   [expr {($run + 1) * [llength $by_y] / $runs - 1}]
            lappend result [lrange $by_y $from $to]
        }
    }
    return $result
}

# Each level puts a buffer at the middle of every group and hands the
# buffer inputs to the level above
set level 0
set loads $scan_loads
while {[llength $loads] > $scan_fanout} {
    set master [$db findMaster [expr {$level == 0 ? $scan_leaf_cell : $scan_trunk_cell}]]
    set inputs {}
    set index 0
    foreach group [pin_groups $loads $scan_fanout] {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "scan_en: level $level, [llength $inputs] buffers of [$master getName]"
    set loads $inputs
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_root
}
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set clock_root_cell   sky130_fd_sc_hd__clkbuf_16
set clock_cells       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells
puts "cts: trees built after [expr {[clock seconds] - $start}] s"

detailed_placement

# Port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
timing_summary tree $summary
clock_summary tree $summary

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set setup_margin      0.10
set hold_margin       0.10

# Setup repair resizes thousands of cells, some of them down, so the
# limits are repaired again before hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# New buffers, those of placement included, join the supply nets
global_connect
puts "cts: repaired after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
timing_summary repaired $summary
clock_summary repaired $summary
report_clock_skew                                                            > $report_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew capacitance fanout} >> $report_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3                 >> $report_dir/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $report_dir/cts_timing.rpt
report_design_area
puts "cts: done after [expr {[clock seconds] - $start}] s"

save_stage 04_cts
