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
