# ===========================================================================
# cts.tcl: clock trees, scan enable tree, port buffers and repair
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set start [clock seconds]
open_stage 03_place
read_sdc $sdc(func)
read_reserve

set_wire_rc -signal -resistance [lindex $wire_rc(signal) 0] -capacitance [lindex $wire_rc(signal) 1]
set_wire_rc -clock  -resistance [lindex $wire_rc(clock) 0]  -capacitance [lindex $wire_rc(clock) 1]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_padding_master -left 1 -right 1

set block [ord::get_db_block]
set db    [ord::get_db]
set summary $report_dir/cts.summary
file delete $summary

# ---------------------------------------------------------------------------
# Cells that break npc.2
# ---------------------------------------------------------------------------

# and2_0 broke npc.2 beside o21ai, buf_1 and decap cells at sign-off. Each
# one becomes and2_1, which has the same outline and pins, and repairs may
# not bring it back.
set npc_cell          sky130_fd_sc_hd__and2_0
set npc_replacement   sky130_fd_sc_hd__and2_1

set_dont_use $npc_cell
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $npc_cell} {
        $inst swapMaster [$db findMaster $npc_replacement]
        incr swapped
    }
}
puts "npc: $swapped instances of $npc_cell swapped"

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

set port_cell         sky130_fd_sc_hd__buf_4

# Sign-off wants a single-input cell at every port that switches, so every
# port that meets a cell other than a tie gets a buffer of its own beside
# the pin, also where a repeater stands there now: later repairs may remove
# that repeater and put logic on the port net (smp_epoch and hwdata[28] in
# the first build after freeze). The buffer is kept out of those repairs.
# The scan enable gets its own tree below.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
    set direction [$bterm getIoType]
    if {[$bterm getName] eq $scan_enable_port} continue
    set meets_cell 0
    foreach iterm [$net getITerms] {
        set facing [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {$facing && [[$iterm getInst] getMaster] ne [$db findMaster $tie_padding_master]} { set meets_cell 1 }
    }
    if {!$meets_cell} continue
    set box [$bterm getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell $port_cell -net [$net getName] -location $location \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
}
puts "ports: [llength $buffered] buffered: $buffered"
legalize

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set clock_root_cell   sky130_fd_sc_hd__clkbuf_16
set clock_cells       $clock_tree_cells

set_max_transition -clock_path $clock_pin_slew [all_clocks]

# The clock gates of clk sit in a cluster under the pin, so that the part
# of the tree that runs in idle stops at the cluster instead of reaching
# each gate across the die. The tree builder then builds one balanced tree
# through them. Gates held by a fence leave it. Where the pin stands over
# a strip or channel, the legalization moves the cluster to the nearest
# free rows.
set cluster_columns   8
set cluster_pitch_x   10.58
set cluster_pitch_y   2.72

proc is_clock_gate {master} {
    foreach pattern $::clock_gate_masters {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

if {$clock_gate_cluster == 2} {
    foreach port $cluster_clock_ports {
        set bterm [$block findBTerm $port]
        set box   [$bterm getBBox]
        set core  [$block getCoreArea]
        set cluster_x [expr {([$box xMin] + [$box xMax]) / 2 - [dbu [expr {$cluster_columns * $cluster_pitch_x / 2}]]}]
        set cluster_y [expr {[$core yMax] - [dbu $cluster_pitch_y]}]
        set moved 0
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_clock_gate [$inst getMaster]]} continue
            if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
            $inst setLocation [expr {$cluster_x + ($moved % $cluster_columns) * [dbu $cluster_pitch_x]}] \
                              [expr {$cluster_y - ($moved / $cluster_columns) * [dbu $cluster_pitch_y]}]
            $inst setPlacementStatus PLACED
            incr moved
        }
        legalize
        puts "cts: $moved $port gates in the cluster under the pin"
    }
}

if {$clock_gate_cluster == 1} {
    source [file join [file dirname [info script]] clock_cluster.tcl]
} else {
    estimate_parasitics -placement
    clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells {*}$clock_tree_options
    puts "cts: trees built after [expr {[clock seconds] - $start}] s"
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# A gate that clocks one macro pin gets a tree of one buffer beside the
# gate, which leaves the whole wire round the macro to the pin on that
# buffer. Where the driver is farther than the reach, a buffer just outside
# the pin's edge drives the pin, so the long wire sees one input alone.
if {$macro_clock_reach > 0} {
    set added 0
    set outside [dbu 5.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        foreach pin $macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} continue
            lassign [[$driver getInst] getLocation] x0 y0
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[um [expr {abs($x - $x0) + abs($y - $y0)}]] <= $macro_clock_reach} continue
            set edges [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
                            [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
            switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
                0 { set x [expr {[$macro xMin] - $outside}] }
                1 { set x [expr {[$macro xMax] + $outside}] }
                2 { set y [expr {[$macro yMin] - $outside}] }
                3 { set y [expr {[$macro yMax] + $outside}] }
            }
            insert_buffer -net [$net getName] -buffer_cell $macro_clock_cell \
                -location [list [um $x] [um $y]] -buffer_name macro_clock_buffer -net_name macro_clock_net
            incr added
        }
    }
    legalize
    puts "cts: $added macro clock pins with a buffer at the pin"
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Buffer and widest group in microns of each level, leaves first. The
# last entry, with no bound, serves every level above.
set scan_fanout       16
set scan_levels {
    sky130_fd_sc_hd__buf_4   200
    sky130_fd_sc_hd__buf_8   300
    sky130_fd_sc_hd__buf_16  600
    sky130_fd_sc_hd__buf_16    0
}

# Placement repair leaves scan_en as a chain of repeaters with over 1 ns of
# slew at the far flops, because case analysis hides the net in both modes.
# The repeaters are taken out and the SCE pins get a tree of their own,
# once the clock trees have put the clock gates in their final places.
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
            set pin_name [[$iterm getMTerm] getName]
            set is_enable [expr {$pin_name eq "SCE" || ($pin_name eq "B" && [regexp {^scan_(in|out)_gate_\d+$} [$inst getName]])}]
            if {!$is_enable} {
                error "scan_en reaches [$inst getName]/$pin_name, not a scan enable"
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

# Halve a set of pins across its longer side until each part holds at
# most $size pins within $span microns (0: any span)
proc pin_groups {points size span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && max($width, $height) > [dbu $span]}]
    if {[llength $points] == 1 || ([llength $points] <= $size && !$wide)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [pin_groups [lrange $sorted $half end] $size $span]]
}

# Each level puts a buffer at the middle of every group and hands the
# buffer inputs to the level above. Timing never sees these buffers, since
# scan_en is constant in both modes, so repairs would shrink them: they
# are kept as built.
set level 0
set loads $scan_loads
set scan_buffers {}
while {[llength $loads] > 1} {
    set entry [expr {min($level, [llength $scan_levels] / 2 - 1)}]
    lassign [lrange $scan_levels [expr {2 * $entry}] [expr {2 * $entry + 1}]] cell span
    set master [$db findMaster $cell]
    set inputs {}
    set index 0
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend points [list $x $y $iterm]
    }
    foreach group [pin_groups $points $scan_fanout $span] {
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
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
        lappend scan_buffers $buffer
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
foreach buffer $scan_buffers {
    $buffer setDoNotTouch 1
}

legalize

# Port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_modes
read_reserve func
estimate_parasitics -placement
timing_summary tree $summary
clock_summary tree $summary

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Port paths need the wide setup margin, see the route stage
set setup_margin      0.30
set hold_margin       0.10

# Setup repair resizes thousands of cells, some of them down, so the
# limits are repaired again before hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin

legalize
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
scan_enable_summary tree $summary
puts "cts: done after [expr {[clock seconds] - $start}] s"

save_stage 04_cts
