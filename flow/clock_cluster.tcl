# ===========================================================================
# clock_cluster.tcl: clock gates at the root, balanced gated trees
# ===========================================================================

# Sourced by the clock tree stage for the trial of run 08 and run 10
# (clock_gate_cluster = 1). Every clock gate on a clock's root net
# is placed in a cluster beside the clock pin, the registers on the root
# net move to a free net behind one buffer there, and each gate output and
# the free net get a tree of their own. The shorter trees are then delayed
# at their root, below the gate, up to the longest one, so that in idle
# only the cluster, the free tree and its delay cells switch.

set cluster_columns   8
set cluster_pitch_x   10.58
set cluster_pitch_y   2.72
set free_root_cell    sky130_fd_sc_hd__clkbuf_16
set delay_cell        sky130_fd_sc_hd__clkdlybuf4s50_1
set trim_cell         sky130_fd_sc_hd__clkbuf_1
set balance_rounds    6
set balance_tolerance 0.08
set sample_size       24

# Register and macro clock pins below a net, through buffers and gates
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output $candidate }
            }
            set is_repeater [regexp {__clk(buf|inv|dlybuf)} [$master getName]]
            if {($is_repeater || [is_clock_gate $master]) && $output ne ""} {
                lappend pending [$output getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Mean latency of a sample of a tree's sinks at the slow corner
proc tree_latency {sinks} {
    set step [expr {max(1, [llength $sinks] / $::sample_size)}]
    set times {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set pin [get_pins -quiet [lindex $sinks $index]]
        if {$pin eq ""} continue
        set time [pin_latency $pin [lindex [scene_names] 0]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ---------------------------------------------------------------------------
# Gate clusters and free nets
# ---------------------------------------------------------------------------

set core       [$block getCoreArea]
set tree_roots {}
set free_nets  {}
foreach port $clock_ports {
    set bterm    [$block findBTerm $port]
    set root_net [$bterm getNet]
    set pin_box  [$bterm getBBox]
    set width    [dbu [expr {$cluster_columns * $cluster_pitch_x}]]
    set cluster_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set cluster_y [expr {[$core yMax] - [dbu $cluster_pitch_y]}]

    set moved 0
    set free_loads {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_gate [$inst getMaster]]} {
            lappend free_loads $iterm
            continue
        }
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $inst setLocation [expr {$cluster_x + ($moved % $cluster_columns) * [dbu $cluster_pitch_x]}] \
                          [expr {$cluster_y - ($moved / $cluster_columns) * [dbu $cluster_pitch_y]}]
        $inst setPlacementStatus PLACED
        lappend tree_roots [list $port [$inst getName] [[$inst findITerm GCLK] getNet]]
        incr moved
    }

    set free_root [odb::dbInst_create $block [$db findMaster $free_root_cell] ${port}_free_root]
    set free_net  [odb::dbNet_create $block ${port}_free]
    $free_net setSigType CLOCK
    foreach iterm $free_loads {
        $iterm disconnect
        $iterm connect $free_net
    }
    [$free_root findITerm A] connect $root_net
    [$free_root findITerm X] connect $free_net
    $free_root setLocation [expr {$cluster_x + $width / 2}] \
                           [expr {$cluster_y - ($moved / $cluster_columns + 1) * [dbu $cluster_pitch_y]}]
    $free_root setPlacementStatus PLACED
    lappend tree_roots [list $port [$free_root getName] $free_net]
    lappend free_nets [$free_net getName]
    puts "cluster: $port, $moved gates at the root, [llength $free_loads] free registers on [$free_net getName]"
}
legalize

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

set clock_nets {}
foreach port $clock_ports {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach root $tree_roots {
    lappend clock_nets [[lindex $root 2] getName]
}
puts "cluster: [llength $clock_nets] clock nets"

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -clk_nets $clock_nets
puts "cts: trees built after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------

# The target of each clock is its longest tree as built. Each round
# measures every tree and puts cells at the root of those still short of
# the target: delay cells while the shortfall is large, single clock
# buffers to trim. A cell's delay depends on what it drives, so the first
# cell of each kind is taken as slow, and later rounds use what each tree
# gained per cell, which keeps the trees from overshooting.
set_propagated_clock [all_clocks]
set first_delay($delay_cell) 0.90
set first_delay($trim_cell)  0.25
set target   [dict create]
set per_cell [dict create]
set last     [dict create]
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latency [dict create]
    foreach root $tree_roots {
        lassign $root port name net
        set time [tree_latency [tree_sinks $net]]
        if {$time eq ""} continue
        dict set latency $name $time
        if {$round == 1 && (![dict exists $target $port] || $time > [dict get $target $port])} {
            dict set target $port $time
        }
        if {[dict exists $last $name]} {
            lassign [dict get $last $name] before count cell
            set gain [expr {($time - $before) / $count}]
            dict set per_cell $name,$cell [expr {min(max($gain, 0.05), 1.2)}]
        }
    }
    set last [dict create]

    set added 0
    set worst 0.0
    foreach root $tree_roots {
        lassign $root port name net
        if {![dict exists $latency $name]} continue
        set short [expr {[dict get $target $port] - [dict get $latency $name]}]
        set worst [expr {max($worst, $short)}]
        if {$short < $balance_tolerance} continue
        set cell $delay_cell
        set delay [expr {[dict exists $per_cell $name,$cell] ? [dict get $per_cell $name,$cell] : $first_delay($cell)}]
        if {$short < 0.75 * $delay} {
            set cell $trim_cell
            set delay [expr {[dict exists $per_cell $name,$cell] ? [dict get $per_cell $name,$cell] : $first_delay($cell)}]
        }
        if {$short < 0.6 * $delay} continue
        set count [expr {max(1, int(floor($short / $delay)))}]
        dict set last $name [list [dict get $latency $name] $count $cell]
        set driver [$block findInst $name]
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -net [$net getName] -buffer_cell $cell \
                -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay_net
            incr added
        }
    }
    set targets [lmap {port time} $target { format "%s %.3f" $port $time }]
    puts [format "balance: round %d, targets %s, worst shortfall %.3f, %d cells" $round $targets $worst $added]
    incr inserted $added
    legalize
    if {!$added} break
}
puts "balance: $inserted cells in all"
