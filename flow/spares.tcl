# ===========================================================================
# spares.tcl: spare-cell islands for metal-only changes
# ===========================================================================

# Sourced by place.tcl after global placement, ahead of scan stitching

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Logic regions
# ---------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set core        [$block getCoreArea]
set core_x0     [um [$core xMin]]
set core_y0     [um [$core yMin]]
set core_x1     [um [$core xMax]]
set core_y1     [um [$core yMax]]
set macro_mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set south_top   $core_y0
set north_y     $core_y1
set columns_end $core_x0
foreach box $macro_boxes {
    if {[um [$box yMax]] < $macro_mid_y} {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
        set north_y [expr {min($north_y, [um [$box yMin]])}]
    }
    set columns_end [expr {max($columns_end, [um [$box xMax]])}]
}

proc is_logic {inst} {
    global physical_masters tie_padding_master spare_exclude_regexp
    if {[regexp $spare_exclude_regexp [$inst getName]]} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} { return 0 }
    foreach pattern [concat $physical_masters $tie_padding_master] {
        if {[string match $pattern [$master getName]]} { return 0 }
    }
    return 1
}

# Tiles: the central channel in columns, the east region in rows
set tiles {}
set channel_tiles [expr {max(1, round(($columns_end - $core_x0) / $spare_tile))}]
set step [expr {($columns_end - $core_x0) / $channel_tiles}]
for {set i 0} {$i < $channel_tiles} {incr i} {
    lappend tiles [list channel [expr {$core_x0 + $i * $step}] $south_top [expr {$core_x0 + ($i + 1) * $step}] $north_y]
}
set east_tiles [expr {max(1, round(($core_y1 - $core_y0) / $spare_tile))}]
set step [expr {($core_y1 - $core_y0) / $east_tiles}]
for {set i 0} {$i < $east_tiles} {incr i} {
    lappend tiles [list east $columns_end [expr {$core_y0 + $i * $step}] $core_x1 [expr {$core_y0 + ($i + 1) * $step}]]
}

foreach tile $tiles { set tile_cells($tile) {} }
set logic_count 0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    foreach tile $tiles {
        lassign $tile region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend tile_cells($tile) [list $x $y $inst]
            incr logic_count
            break
        }
    }
}

# ---------------------------------------------------------------------------
# Islands per tile
# ---------------------------------------------------------------------------

# Each tile gets islands in proportion to its logic cells, carried from
# tile to tile so that the total keeps the share
set island_cells 1
foreach {master count} $spare_island { incr island_cells $count }
set carried 0.0
set islands {}
foreach tile $tiles {
    lassign $tile region x0 y0 x1 y1
    set cells $tile_cells($tile)
    set carried [expr {$carried + $spare_share * [llength $cells] / $island_cells}]
    set count [expr {int(floor($carried + 0.5))}]
    set carried [expr {$carried - $count}]
    if {!$count} continue

    # Equal slices of the tile's cells along its long side, one island
    # at the centre of each slice
    set axis [expr {$region eq "channel" ? 0 : 1}]
    set sorted [lsort -real -index $axis $cells]
    for {set k 0} {$k < $count} {incr k} {
        set slice [lrange $sorted [expr {$k * [llength $sorted] / $count}] [expr {($k + 1) * [llength $sorted] / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set units {}
        foreach cell $slice {
            lassign $cell x y inst
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {[regexp {^(u_[a-z]+)\W} [$inst getName] -> unit]} { lappend units $unit }
        }
        set label $region
        if {$region eq "east"} {
            set ahb   [llength [lsearch -all -regexp $units {^u_(ahb|cdc)$}]]
            set model [llength [lsearch -all -regexp $units {^u_(model|lanes|timebase)$}]]
            set other [expr {[llength $units] - $ahb - $model}]
            if {$ahb > $model && $ahb > $other} {
                set label ahb
            } elseif {$model > $other} {
                set label model
            }
        }
        lappend islands [list $label [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}] [llength $slice]]
    }
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Clock of a spare flop: the gated leaf of the nearest flop behind a clock
# gate, so that the flop stops with its neighbours in idle and a change
# that takes it needs no new clock buffer
proc spare_clock_root {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input {CLK A} {
            set pin [[$iterm getInst] findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [spare_clock_root [$pin getNet]] }
        }
    }
    return ""
}

set gated_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pattern $clock_gate_masters {
            if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
                lassign [$inst getLocation] x y
                lappend gated_flops [list [um $x] [um $y] [$clock getNet] [spare_clock_root [$clock getNet]] [$inst getName]]
            }
        }
    }
}

proc nearest_gated_leaf {x y domain {unit ""}} {
    global gated_flops
    set best ""
    set best_distance 1e12
    foreach flop $gated_flops {
        lassign $flop fx fy net root name
        if {$root ne $domain} continue
        if {$unit ne "" && ![regexp "^$unit\\W" $name]} continue
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set spare_insts {}
set report [open $report_dir/spares.rpt w]
puts $report [format "%-18s %9s %9s %6s  %-6s %s" island x y cells domain "clock leaf"]

# One island or bank: its cells, one tie, and a flop on a gated leaf of
# the given domain (of the given unit's registers, if one is named).
# Cells are laid side by side in rows at the given centre; the
# legalization that follows finds their sites.
proc add_spares {name composition x y rows domain {unit ""} {fence 0}} {
    global block db tie_padding_master scan_enable_net spare_insts report core_x0
    set tie [odb::dbInst_create $block [$db findMaster $tie_padding_master] ${name}_tie]
    set low  [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    set leaf [nearest_gated_leaf $x $y $domain $unit]
    if {$leaf eq ""} { error "spares: no gated $domain leaf for $name" }

    foreach {master count} $composition {
        set short [regsub {^sky130_fd_sc_hd__} $master {}]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${short}_$k]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                switch -- $pin {
                    CLK     { $iterm connect $leaf }
                    SCE     { $iterm connect $scan_enable_net }
                    SCD     { }
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
            lappend cells $inst
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set width 0.0
    foreach inst $cells { set width [expr {$width + [um [[$inst getMaster] getWidth]]}] }
    set row_width [expr {$width / $rows}]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set row 0
    set left [expr {max($core_x0, $x - $row_width / 2.0)}]
    set start_left $left
    set bottom [expr {$y - ($rows - 1) * $row_height / 2.0}]
    foreach inst $cells {
        if {$left - $start_left > $row_width && $row < $rows - 1} {
            incr row
            set left $start_left
        }
        $inst setLocation [dbu $left] [dbu [expr {$bottom + $row * $row_height}]]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [um [[$inst getMaster] getWidth]]}]
    }

    # A bank inside a fence joins the fence's group
    foreach region [expr {$fence ? [$block getRegions] : {}}] {
        foreach box [$region getBoundaries] {
            if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                set group [lindex [$region getGroups] 0]
                if {$group ne ""} { foreach inst $cells { $group addInst $inst } }
            }
        }
    }
    lappend spare_insts {*}$cells
    puts $report [format "%-18s %9.1f %9.1f %6d  %-6s %s" $name $x $y [llength $cells] $domain [$leaf getName]]
}

# Islands over the logic
set island_index(channel) 0
set island_index(east)    0
set island_index(model)   0
set island_index(ahb)     0
foreach island $islands {
    lassign $island label x y slice_count
    set name spare_${label}_$island_index($label)
    incr island_index($label)
    add_spares $name $spare_island $x $y 1 [expr {$label eq "ahb" ? "hclk" : "clk"}]
}

# Banks beside the registers of each control unit, in the unit's domain
set bank_places {}

proc near_bank {x y} {
    global bank_places spare_bank_spacing
    foreach place $bank_places {
        lassign $place bx by
        if {abs($bx - $x) + abs($by - $y) < $spare_bank_spacing} { return 1 }
    }
    return 0
}

# A bank comes in two halves, at the centres of the unit's registers on
# either side of their median along the longer side of their spread, so
# that each register has half a bank near it
foreach {unit domain} $spare_banks {
    set places {}
    foreach inst [$block getInsts] {
        if {![regexp "^$unit\\W" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        lappend places [list [um $x] [um $y]]
    }
    if {[llength $places] < 2} { error "spares: no registers of $unit" }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $places]
    set middle [expr {[llength $sorted] / 2}]
    set half 0
    foreach part [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap place $part { lindex $place 0 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $part { lindex $place 1 }]] / [llength $part]}]

        # Banks of units whose registers share a corner stand apart, so
        # that no spot takes two: each moves towards the middle of the
        # core by the spacing until no earlier bank lies that near
        set step [expr {$y > ($core_y0 + $core_y1) / 2.0 ? -$spare_bank_spacing : $spare_bank_spacing}]
        while {[near_bank $x $y]} {
            set y [expr {$y + $step}]
        }
        lappend bank_places [list $x $y]
        add_spares spare_[regsub {^u_} $unit {}]_bank$half $spare_bank $x $y $spare_bank_rows $domain $unit 1
        incr half
    }
}
close $report
global_connect
puts "spares: [llength $islands] islands and [expr {[llength $spare_banks] / 2}] banks, [llength $spare_insts] cells for $logic_count logic cells"
