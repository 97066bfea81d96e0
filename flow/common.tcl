# ===========================================================================
# common.tcl: views, stage databases and small helpers
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

file mkdir $flow_dir $report_dir

proc read_views {{names {}}} {
    global tech_lef cell_lef sram_lef corners cell_lib sram_lib
    if {$names eq {}} { set names $corners }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $sram_lib($corner)
    }
}

proc open_stage {stage {names {}}} {
    global flow_dir dont_use
    read_views $names
    read_db $flow_dir/$stage.odb
    set_dont_use $dont_use
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    write_def $flow_dir/$stage.def
}

# Wire values and layers for estimates from placement
proc set_wire_estimates {} {
    global wire_rc signal_layers clock_layers
    set_wire_rc -signal -resistance [lindex $wire_rc(signal) 0] -capacitance [lindex $wire_rc(signal) 1]
    set_wire_rc -clock  -resistance [lindex $wire_rc(clock) 0]  -capacitance [lindex $wire_rc(clock) 1]
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Standard cells, taps included, with their area in square microns
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Pieces of box that no box of others covers, each box {x0 y0 x1 y1}
proc box_pieces {box others} {
    set pieces [list $box]
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} {
                lappend left $piece
                continue
            }
            if {$oy0 > $y0} { lappend left [list $x0 $y0 $x1 $oy0] }
            if {$oy1 < $y1} { lappend left [list $x0 $oy1 $x1 $y1] }
            set ya [expr {max($y0, $oy0)}]
            set yb [expr {min($y1, $oy1)}]
            if {$ox0 > $x0} { lappend left [list $x0 $ya $ox0 $yb] }
            if {$ox1 < $x1} { lappend left [list $ox1 $ya $x1 $yb] }
        }
        set pieces $left
    }
    return $pieces
}

proc may_stand_in_strips {master} {
    global repeater_masters keepout_masters physical_masters
    if {[$master getType] eq "CORE_ANTENNACELL"} { return 1 }
    foreach pattern [concat $repeater_masters $keepout_masters $physical_masters] {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

# The legalizer ignores soft blockages, so after global placement it can
# shift logic into a strip or channel (a nand2_1 of dtu-2k by 2.8 um in
# release 7.0's tree stage). For the call the soft blockages become a
# fence whose group holds the repeaters, ties, physical cells and diodes
# standing in them. Every other cell is kept out of the fence, or moved
# out if a repair left it inside, and the fence is removed afterwards.
proc legalize {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        detailed_placement
        return
    }

    # The legalizer wants the boxes of a region apart
    set region [odb::dbRegion_create $block strips]
    set earlier {}
    foreach box $boxes {
        foreach piece [box_pieces $box $earlier] {
            odb::dbBox_create $region {*}$piece
        }
        lappend earlier $box
    }

    set group [odb::dbGroup_create $region strips]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
        if {![may_stand_in_strips [$inst getMaster]]} continue
        set outline [$inst getBBox]
        set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
        set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                $group addInst $inst
                break
            }
        }
    }

    detailed_placement
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
