# ===========================================================================
# eco_b.tcl: revision B on revision A's spare cells, metal only
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set start      [clock seconds]
set reva_dir   $::env(DTU_REVA_DIR)
set patch_file $::env(DTU_ECO_PATCH)
set patch_pins $::env(DTU_ECO_POINTS)
set signal_file $::env(DTU_ECO_SIGNALS)

set view_dir   $reva_dir/views
set sram_lef   $view_dir/$sram_master.lef
set sram_lib(slow) $view_dir/${sram_master}_slow.lib
set sram_lib(fast) $view_dir/${sram_master}_fast.lib

# Revision A's routed block, from its DEF
read_views
read_def $reva_dir/final.def
set_dont_use $dont_use
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_b_report.tcl]
file delete $summary

# ---------------------------------------------------------------------------
# Changed paths before the change
# ---------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $reva_dir/06_eco_$corner.spef
}
changed_slack before

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

proc plain {name} { string map {\\ {}} $name }

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco_b: [$inst getName] has no output"
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Free spares of each island by type (nand2_2, mux2_2 ...)
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_(?:\d+|bank\d))_([a-z0-9]+_\d+)_\d+$} [$inst getName] -> island type]} continue
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && [loads $net]} continue
    lappend free($island,$type) $inst
    lappend island_places($island) [location $inst]
    dict incr free_count $type
}
foreach island [array names island_places] {
    set xs [lmap place $island_places($island) { lindex $place 0 }]
    set ys [lmap place $island_places($island) { lindex $place 1 }]
    set island_centre($island) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {type count} $free_count {
    note [format "spares     %-8s %3d free in %d islands" $type $count [array size island_centre]]
}

# Registers by their RTL name, which the netlist extends by the cell kind
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^([^$]+)\$} [plain [$inst getName]] -> rtl_name]} {
        set register($rtl_name) $inst
    }
}

proc register_inst {name} {
    global register
    if {![info exists register($name)]} { error "eco_b: no register $name" }
    return $register($name)
}

# ---------------------------------------------------------------------------
# Nets that carry a signal
# ---------------------------------------------------------------------------

proc is_repeater {inst} {
    global repeater_masters
    foreach pattern $repeater_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc inputs_of {inst} {
    lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Box of a net's pins in microns
proc net_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# The nets that carry a register's D value back through its repeater
# chain, or its Q value forward through repeaters, each with its
# polarity: {net polarity sink repeaters} for D, with the count of
# repeaters between the net and the register, and {net polarity} for Q.
proc chain_nets {pin name} {
    set inst [register_inst $name]
    set iterm [$inst findITerm $pin]
    set found {}
    if {$pin eq "D"} {
        set polarity 0
        set sink $iterm
        while {1} {
            set net [$sink getNet]
            set driver [driver_of $net]
            if {$driver eq "" || [llength [$net getBTerms]]} break
            lappend found [list $net $polarity $sink [llength $found]]
            set inputs [inputs_of [$driver getInst]]
            if {![is_repeater [$driver getInst]] || [llength $inputs] != 1 || [loads $net] != 1} break
            if {[string match *inv* [[[$driver getInst] getMaster] getName]]} { set polarity [expr {1 - $polarity}] }
            set sink [lindex $inputs 0]
        }
    } else {
        set queue [list [list [$iterm getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lappend found $entry
            lassign $entry net polarity
            foreach other [$net getITerms] {
                if {![$other isInputSignal] || ![is_repeater [$other getInst]]} continue
                set output [output_iterm [$other getInst]]
                if {[$output getNet] eq "NULL"} continue
                set flip [string match *inv* [[[$other getInst] getMaster] getName]]
                lappend queue [list [$output getNet] [expr {$polarity ^ $flip}]]
            }
        }
    }
    return $found
}

source $patch_file
source $signal_file

# Every named signal in both polarities, as the nets that carry it. Only
# a repeater, or the register itself, may drive a tapped net, since a tap
# on the output of the logic that computes the value slows every path
# through it.
foreach spec $metal_signals {
    lassign $spec signal pin name input
    if {$pin eq "function"} {
        # The net that the signal finder evaluated in revision A's netlist,
        # in the polarity it found. Every cell of the cone it evaluated,
        # registers included, must sit in the DEF with the same master and
        # nets, so that a finder's file of another build cannot pass.
        if {$signal in $absent_signals} {
            note [format "signal     %-9s none in revision A; its forms are left out" $signal]
            continue
        }
        if {![dict exists $found_signals $signal]} { error "eco_b: $signal_file gives no net for $signal" }
        lassign [dict get $found_signals $signal] polarity driver_name driver_pin cone
        foreach cell $cone {
            lassign $cell cell_name master connections
            set inst [$block findInst $cell_name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                error "eco_b: $signal: revision A's DEF has no $master [plain $cell_name], which its netlist has"
            }
            foreach {cell_pin net_name} $connections {
                set iterm [$inst findITerm $cell_pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne $net_name} {
                    error "eco_b: $signal: [plain $cell_name]/$cell_pin is not on $net_name in revision A's DEF"
                }
            }
        }
        set net [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
        lappend carriers($signal$polarity) $net
        note [format "signal     %-9s net %s (%s) of %s/%s, %d cells checked" $signal [plain [$net getName]] \
            [expr {$polarity ? "inverted" : "true"}] [plain $driver_name] $driver_pin [llength $cone]]
        continue
    }
    foreach entry [chain_nets $pin $name] {
        lassign $entry net polarity
        set driver [driver_of $net]
        if {$driver eq "" || !([is_repeater [$driver getInst]] || [[[$driver getInst] getMaster] isSequential])} continue
        lappend carriers($signal[expr {$polarity}]) $net
    }
}

# Wire that a new load adds to a net weighs four times behind a driver of
# strength 2 or less, and every load that the patch already added to the
# net counts as 40 um, so that taps spread over the strong repeaters. A
# weak driver is tapped only within 80 um of an island's centre, beyond
# which its slew passes the 0.5 ns limit (0.65 ns at 107 um behind an
# o21a_1 with a buffer's input).
set weak_tap_reach 80.0
proc wire_weight {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive]} { return 4.0 }
    return [expr {$drive <= 2 ? 4.0 : 1.0}]
}

# A cell of the least drive (_0) is never tapped: an o21ai_0 tapped for
# GUARD gave 1.31 ns of slew at a spare multiplexer's select (run 24).
# Nor is an inverting gate of drive 1 with stacked inputs (AOI, OAI, their
# forms with inverted inputs, NAND and NOR of three or more inputs): an
# o21ai_1 tapped for GUARD 59 um from its island gave 0.85 ns there (run
# 31), and an o2bb2ai_1 cut 60 um from its island 0.517 ns (run 34).
proc tap_cost {net x y} {
    global added_loads weak_tap_reach
    set driver [driver_of $net]
    if {$driver ne ""} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {_0$} $master]} { return 1e9 }
        if {[regexp {__(a[0-9]+(bb[0-9]+|b)?oi|o[0-9]+(bb[0-9]+|b)?ai|nand[34]|nor[34])[a-z]*_1$} $master]} { return 1e9 }
    }
    set extra [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
    set distance [box_distance [net_box $net] $x $y]
    if {[wire_weight $net] > 1 && $distance > $weak_tap_reach} { return 1e9 }
    return [expr {[wire_weight $net] * $distance + 40.0 * $extra}]
}

# Cheapest net that carries a signal reference (such as below0) to a place
proc carrier {reference x y} {
    global carriers
    if {![info exists carriers($reference)]} { return {} }
    set best {}
    set best_cost 1e12
    foreach net $carriers($reference) {
        set cost [tap_cost $net $x $y]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return [list $best $best_cost]
}
set added_loads [dict create]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

set touched [dict create]
set used {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
}

# Cost of a form in an island at a cut: the gate's output wire to the
# sink weighs three times, since a spare drives it, the wires from the cut
# net and from each signal as their taps cost, and each level of logic,
# selects included while the island has not built them, as 20 um of wire,
# or 150 um through a multiplexer's select pin, which takes 0.9 ns at the
# slow corner against 0.3 to 0.4 ns for a NAND or NOR gate. Each repeater
# between the cut and the register counts 100 um, since the flags then
# pass it too.
set gate_level     20.0
set mux_level      150.0
set repeater_level 100.0

# A spare drives its sink from at most 160 um: a mux2_2 at 185 um gave
# 0.514 ns of slew at the register, over the 0.5 ns limit (run 24). A
# repeater of drive 8 or more loads it as much as 100 um of wire, so such
# a sink is reached from at most 40 um: a mux2_2 at 76 um from a
# clkinv_16 gave 0.501 ns (run 31).
set spare_reach    160.0
set strong_reach   40.0

# Spares that a form and the selects it lacks take from an island, and
# the cost of those selects
proc form_needs {form island} {
    global metal_selects select_net gate_level
    set need [dict create]
    set cost 0.0
    set pending {}
    foreach gate $form {
        dict incr need [lindex $gate 0]
        foreach {pin reference} [lindex $gate 1] { lappend pending $reference }
    }
    set seen {}
    lassign [island_centre_of $island] x y
    while {[llength $pending]} {
        set pending [lassign $pending reference]
        if {[regexp {^[a-z_]+[01]$} $reference] && ![info exists select_net($island,$reference)]} {
            if {$reference in $seen} continue
            lappend seen $reference
            set found [carrier $reference $x $y]
            if {$found eq {} || [lindex $found 1] >= 1e9} { return {} }
            set cost [expr {$cost + [lindex $found 1]}]
            if {[llength [free_buffers $island]] > [dict size [dict filter $need key buf_*]]} {
                set cost [expr {$cost + $gate_level}]
            }
            continue
        }
        if {![dict exists $metal_selects $reference] || [info exists select_net($island,$reference)] || $reference in $seen} continue
        lappend seen $reference
        lassign [dict get $metal_selects $reference] type connections
        dict incr need $type
        set cost [expr {$cost + $gate_level}]
        foreach {pin input} $connections { lappend pending $input }
    }
    return [list $need $cost]
}

proc form_cost {form island cut} {
    global free island_centre gate_level mux_level repeater_level spare_reach strong_reach
    lassign $cut net polarity sink
    lassign [island_centre_of $island] x y
    set needs [form_needs $form $island]
    if {$needs eq {}} { return {} }
    lassign $needs need cost
    dict for {type count} $need {
        if {[llength [free_list $island $type]] < $count} { return {} }
    }
    lassign [location [$sink getInst]] sx sy
    set reach $spare_reach
    if {[regexp {_(\d+)$} [[[$sink getInst] getMaster] getName] -> drive] && $drive >= 8} { set reach $strong_reach }
    if {abs($sx - $x) + abs($sy - $y) > $reach} { return {} }
    set cost [expr {$cost + 3.0 * (abs($sx - $x) + abs($sy - $y)) + [tap_cost $net $x $y] + $repeater_level * [lindex $cut 3]}]
    foreach gate $form {
        set cost [expr {$cost + ([string match mux2* [lindex $gate 0]] && [dict get [lindex $gate 1] S] ne "old" ? $mux_level : $gate_level)}]
    }
    return $cost
}

# Free spares of an island of a type, such as nor2_2, or of any strength
# of a function, such as nor2, strongest first
proc free_list {island type} {
    global free
    if {[regexp {_\d+$} $type]} {
        return [expr {[info exists free($island,$type)] ? $free($island,$type) : {}}]
    }
    set found {}
    foreach key [lsort -decreasing -dictionary [array names free "$island,${type}_*"]] {
        lappend found {*}$free($key)
    }
    return $found
}

# Free buffers of an island, strongest first
proc free_buffers {island} {
    global free
    set found {}
    foreach type {buf_8 buf_2} {
        if {[info exists free($island,$type)]} { lappend found {*}[lmap inst $free($island,$type) { list $type $inst }] }
    }
    return $found
}

# One spare of an island, its inputs moved from the tie to their nets
proc take_gate {island type connections label resolve} {
    global free block used
    set candidates [free_list $island $type]
    if {![llength $candidates]} { error "eco_b: $island has no free $type" }
    set inst [lindex $candidates 0]
    regexp {_([a-z0-9]+_\d+)_\d+$} [$inst getName] -> kind
    set free($island,$kind) [lsearch -all -inline -not -exact $free($island,$kind) $inst]
    foreach {pin reference} $connections {
        set net [{*}$resolve $reference]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_b: [$inst getName] has no pin $pin" }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    set output [odb::dbNet_create $block eco_$label]
    [output_iterm $inst] connect $output
    touch $output
    lappend used [list $label $inst]
    return $output
}

# A signal reaches the gates of an island through one buffer of the
# island, while one is free, so that each island adds a single load to
# the nets that carry the signal. A weak driver's net is tapped directly,
# since a buffer's input would only add load. Selects are built once an
# island.
proc island_net {island reference} {
    global select_net metal_selects added_loads block
    if {[info exists select_net($island,$reference)]} { return $select_net($island,$reference) }
    switch -regexp -- $reference {
        {^low$}  { return [$block findNet ${island}_low] }
        {^high$} { return [$block findNet ${island}_high] }
        {^[a-z_]+[01]$} {
            lassign [island_centre_of $island] x y
            set net [lindex [carrier $reference $x $y] 0]
            dict incr added_loads [$net getName]
            set buffers [free_buffers $island]
            if {[llength $buffers] && [wire_weight $net] == 1} {
                lassign [lindex $buffers 0] type inst
                set net [take_gate $island $type [list A $reference] ${island}_$reference [list literal_net $net]]
            }
        }
        default {
            if {![dict exists $metal_selects $reference]} { error "eco_b: unknown net $reference in the patch" }
            lassign [dict get $metal_selects $reference] type connections
            set net [take_gate $island $type $connections ${island}_$reference [list island_net $island]]
        }
    }
    set select_net($island,$reference) $net
    return $net
}

proc literal_net {net reference} { return $net }

proc form_net {island old outputs reference} {
    switch -regexp -- $reference {
        {^old$}  { return $old }
        {^@\d+$} { return [lindex $outputs [string range $reference 1 end]] }
        default  { return [island_net $island $reference] }
    }
}

proc build_form {label form island cut} {
    global block
    lassign $cut old polarity sink
    set outputs {}
    set index 0
    foreach gate $form {
        lassign $gate type connections
        lappend outputs [take_gate $island $type $connections ${label}_$index [list form_net $island $old $outputs]]
        incr index
    }
    touch $old
    $sink disconnect
    $sink connect [lindex $outputs end]
}

proc island_centre_of {island} {
    global island_centre
    return $island_centre($island)
}

# The changed pins take their spares in the order of their setup slack
# before the change, the tightest first, so that it gets the nearest
proc setup_slack {pin} {
    with_output_to_variable text \
        [list report_checks -to [get_pins $pin] -path_delay max -scene slow -format end -digits 3]
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} { return $slack }
    }
    error "eco_b: no setup path to $pin"
}

set ordered {}
foreach change $metal_pins {
    lassign $change name pin
    lappend ordered [list [setup_slack [[register_inst $name] getName]/$pin] $change]
}
set ordered [lsort -real -index 0 $ordered]

# The flags that feed the selects bind after the change, so their own
# slack before it is reported too
foreach spec $metal_signals {
    lassign $spec signal pin name
    if {$pin ne "D"} continue
    set flag_pin [[register_inst $name] getName]/D
    note [format "before     slow        select source %-6s setup %8.3f at %s" $signal [setup_slack $flag_pin] [plain $flag_pin]]
}

# Each changed pin can take its gates at the pin or at any net of the
# repeater chain that feeds it alone, since each such net carries the old
# value, inverted after an odd number of inverters. The forms of a pin are
# given for each polarity of the cut, in order of preference, and a form
# is taken only when no island can take one before it. An island takes a
# whole form.
set covered {}
foreach entry $ordered {
    lassign $entry slack change
    lassign $change name pin forms
    set best {}
    set best_cost 1e12
    set cuts [chain_nets $pin $name]
    for {set choice 0} {$best eq {} && $choice < 4} {incr choice} {
        foreach cut $cuts {
            set polarity [lindex $cut 1]
            if {![dict exists $forms $polarity]} continue
            set form [lindex [dict get $forms $polarity] $choice]
            if {$form eq {}} continue
            foreach island [array names island_centre] {
                set cost [form_cost $form $island $cut]
                if {$cost ne {} && $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $form $island $cut]
                }
            }
        }
    }
    if {$best eq {}} { error "eco_b: no island holds a form of $name/$pin" }
    lassign $best form island cut
    lassign $cut net polarity sink
    build_form [regsub -all {\W+} "${name}_$pin" _] $form $island $cut
    lappend covered [list pin [[register_inst $name] getName]/$pin]
    lassign [island_centre_of $island] x y
    lassign [location [$sink getInst]] sx sy
    note [format "changed    %-18s %-2s %d gates in %-17s at %s (%s), %3.0f um from it, %.3f ns before" $name $pin \
        [llength $form] $island [plain [[$sink getInst] getName]]/[[$sink getMTerm] getName] \
        [expr {$polarity ? "inverted" : "true"}] [expr {abs($sx - $x) + abs($sy - $y)}] $slack]
}

# Revision field: loads move to the other output of the same tie cell
foreach tie $metal_ties {
    lassign $tie name from to point
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_b: no tie cell $name" }
    set source [[$inst findITerm $from] getNet]
    set target [[$inst findITerm $to] getNet]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block eco_[regsub -all {\W+} $name _]_$to]
        [$inst findITerm $to] connect $target
    }
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    touch $source
    touch $target
    lappend covered $point
    note "changed    $name $from to $to"
}

foreach entry $used {
    lassign $entry name inst
    note [format "spare      %-28s %-26s %s" $name [$inst getName] [[$inst getMaster] getName]]
}

# Every point that synthesis of the patched RTL changed must be covered,
# and nothing else
set expected [lsort [lmap point $changed_points { list [lindex $point 0] [plain [lindex $point 1]] }]]
set covered  [lsort [lmap point $covered { list [lindex $point 0] [plain [lindex $point 1]] }]]
if {$expected ne $covered} {
    error "eco_b: the patch covers $covered, synthesis changed $expected"
}
note "patch      [llength $used] spare cells used, [llength $covered] changed points covered"

# Cells of revision A that the patch leaves without loads stay in place
set orphans 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $touched [$net getName]] && ![loads $net]} {
            note "unloaded   [$inst getName] [$master getName] [[$iterm getMTerm] getName]"
            incr orphans
        }
    }
}
note "patch      $orphans outputs of revision A left without loads"

# ---------------------------------------------------------------------------
# Route the changed nets alone
# ---------------------------------------------------------------------------

# A spare's unconnected pins lie under revision A's met1, which its own
# route was free to run there. Signal nets with wire on li1 or met1 over
# a used spare may give way; every other net, clock nets included, becomes
# a special net whose shapes are its wires, so the router keeps them as
# they are and routes only around them. The wires of a net with a
# non-default rule (the clock tree's) grow by the rule's extra spacing, so
# that new wires keep the spacing that the tree was built with. Antennas may be cured by metal
# bridges alone, which the tool settings ask for as DTU_BRIDGE_OPTIONS.
set spare_boxes {}
foreach entry $used {
    set box [[lindex $entry 1] getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc over_spare {shape} {
    global spare_boxes
    if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
        set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {li1 met1}} { return 0 }
    foreach box $spare_boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} { return 1 }
    }
    return 0
}

proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set text {}
    while {[$shapes next $shape]} {
        lappend text [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $text]
}

set held_nets {}
set released {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set over 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[over_spare $shape]} {
            set over 1
            break
        }
    }
    if {$over && [$net getSigType] ne "CLOCK"} {
        lappend released [list $net [wire_text $net]]
        continue
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set rule [$net getNonDefaultRule]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            continue
        }
        set layer [$shape getTechLayer]
        set grow 0
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set grow [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
        odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
            [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    odb::dbWire_destroy $wire
    lappend held_nets $net
}
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
note "route      [llength $held_nets] nets held, [llength $released] over used spares free to give way, [llength $rerouted] changed nets to route"

# The held wires fill whole gcells for the global router, which then
# reports overflow where the detailed router still finds tracks
set instance_count [llength [$block getInsts]]
global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco_b.rpt
set antenna_options [expr {[info exists ::env(DTU_BRIDGE_OPTIONS)] ? $::env(DTU_BRIDGE_OPTIONS) : ""}]
detailed_route -output_drc $report_dir/eco_b_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter 20 {*}$antenna_options -verbose 1
# The grown shapes of clock wires meet pins and neighbours where revision A
# kept less than the rule's spacing, which revision A's own check passed.
# Only violations that touch a routed net count.
set routed_names [dict keys $touched]
foreach entry $released { lappend routed_names [[lindex $entry 0] getName] }
set report [open $report_dir/eco_b_drc.rpt]
set drc_count 0
set held_count 0
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set routed 0
    foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $routed_names} { set routed 1 }
    }
    if {$routed} { incr drc_count } else { incr held_count }
}
close $report
note "routed     all         $held_count violations among held shapes alone, not counted"
if {[llength [$block getInsts]] != $instance_count} {
    error "eco_b: the route added [expr {[llength [$block getInsts]] - $instance_count}] cells"
}

# Nets that gave way leave with the changed ones
set moved {}
foreach entry $released {
    lassign $entry net before
    if {[wire_text $net] ne $before} {
        lappend moved [$net getName]
        lappend rerouted [$net getName]
    }
}
note "route      [llength $moved] of [llength $released] nets over used spares moved: [lsort $moved]"

# Only the changed nets leave this session, so the held nets' special
# shapes, which DEF cannot always write, are dropped first
foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
# The antenna check reads the routed nets alone, without the held
# shapes, which the grown clock wires would misstate
set antenna_count [check_antennas -report_file $report_dir/antenna_eco_b.rpt]
note [format "routed     all         drc %d  antenna %s  after %d s" $drc_count $antenna_count [expr {[clock seconds] - $start}]]
if {$drc_count || $antenna_count} {
    error "eco_b: the metal-only route left $drc_count violations and $antenna_count antenna violations"
}
write_def $flow_dir/eco_b_routed.def
set out [open $flow_dir/eco_b_nets.txt w]
puts $out [join [lsort $rerouted] "\n"]
close $out
puts "eco_b: done after [expr {[clock seconds] - $start}] s"
