# ===========================================================================
# reports.tcl: modes, scenes and stage summaries after placement
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and scenes
# ---------------------------------------------------------------------------

# Both modes are timed in one session, so that repairs see the shift paths
# too. The corners of read_views become the scenes of func.
# Setup reserve of the late change's registers, for revision A's own
# stages only: the sign-off constraints stay as they are
proc read_reserve {{mode ""}} {
    global sdc
    if {$sdc(reserve) eq ""} {
        return
    }
    if {$mode eq ""} {
        read_sdc $sdc(reserve)
    } else {
        read_sdc -mode $mode $sdc(reserve)
    }
}

proc read_modes {} {
    global sdc corners cell_lib sram_lib
    read_sdc -mode func $sdc(func)
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [list $cell_lib($corner) $sram_lib($corner)]
    }
    read_sdc -mode shift $sdc(shift)
    set_mode func
}

proc scene_names {} {
    return [lmap scene [sta::scenes] { $scene name }]
}

# ---------------------------------------------------------------------------
# Timing summary
# ---------------------------------------------------------------------------

# One line a scene: worst setup and hold slack and setup TNS, in ns, and
# the count of pins over their slew, load and fanout limits
proc timing_summary {stage file} {
    set lines {}
    foreach name [scene_names] {
        set scene [sta::find_scene $name]
        lappend lines [format "%-10s %-11s setup %8.3f  tns %9.3f  hold %8.3f" $stage $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    lappend lines [format "%-10s %-11s slew %d  capacitance %d  fanout %d over their limits" $stage all \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set out [open $file a]
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
}

# ---------------------------------------------------------------------------
# Hold slack by endpoint
# ---------------------------------------------------------------------------

# One line an endpoint: its name and its hold slack in every scene, in ns,
# worst first by the fast scene of func. An endpoint that a scene does not
# time gets a dash.
proc hold_endpoint_report {file} {
    set names [scene_names]
    set slack [dict create]
    foreach name $names {
        with_output_to_variable report [list report_checks -path_delay min -scenes $name \
            -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4]
        foreach line [split $report \n] {
            if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> pin value]} continue
            if {[dict exists $slack $pin $name] && [dict get $slack $pin $name] <= $value} continue
            dict set slack $pin $name $value
        }
    }
    if {![dict size $slack]} {
        error "hold_endpoint_report: no endpoint read from report_checks"
    }

    set rows {}
    dict for {pin values} $slack {
        set row [list $pin]
        foreach name $names {
            lappend row [expr {[dict exists $values $name] ? [dict get $values $name] : "-"}]
        }
        lappend rows $row
    }
    set key [expr {"fast" in $names ? [lsearch $names fast] + 1 : 1}]
    set rows [lsort -command [list compare_slack $key] $rows]

    set out [open $file w]
    puts $out [join [concat endpoint $names] \t]
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
    puts "hold: [dict size $slack] endpoints in $file"
}

proc compare_slack {index left right} {
    set a [lindex $left $index]
    set b [lindex $right $index]
    if {$a eq "-"} { set a 1e9 }
    if {$b eq "-"} { set b 1e9 }
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# ---------------------------------------------------------------------------
# Clock summary
# ---------------------------------------------------------------------------

# Latency of a clock pin in a scene, midway between early and late
proc pin_latency {pin scene} {
    set text [with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_of_pin {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    return [get_name $clocks]
}

# For every clock and scene of the current mode: spread of the register
# latencies, how far the registers on port paths stand from the mean, and
# the latencies at the clock gates and the SRAM clock pins
proc clock_summary {stage file} {
    global sram_master clock_gate_masters
    set port_registers {}
    foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }

    set lines {}
    foreach name [scene_names] {
        if {[sta::scene_mode_name [sta::find_scene $name]] ne [sta::scene_mode_name [sta::cmd_scene]]} continue
        set latency {}
        set port_latency {}
        set macro_latency {}
        foreach pin [all_registers -clock_pins] {
            set clock [clock_of_pin $pin]
            if {$clock eq ""} continue
            set time [pin_latency $pin $name]
            if {$time eq ""} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq $sram_master} {
                dict lappend macro_latency $clock $time
            } else {
                dict lappend latency $clock $time
                if {[dict exists $port_registers [get_full_name $cell]]} {
                    dict lappend port_latency $clock $time
                }
            }
        }
        set gate_latency {}
        foreach pattern $clock_gate_masters {
            foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] -filter "name == CLK"] {
                set clock [clock_of_pin $pin]
                set time [pin_latency $pin $name]
                if {$clock ne "" && $time ne ""} { dict lappend gate_latency $clock $time }
            }
        }
        dict for {clock times} $latency {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%-10s %-11s %-5s registers %5d  mean %6.3f  min %6.3f  max %6.3f" $stage $name $clock \
                [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            if {[dict exists $port_latency $clock]} {
                set gap 0.0
                foreach time [dict get $port_latency $clock] {
                    set gap [expr {max($gap, abs($time - $mean))}]
                }
                append line [format "  port registers %4d within %5.3f" [llength [dict get $port_latency $clock]] $gap]
            }
            if {[dict exists $gate_latency $clock]} {
                set times [dict get $gate_latency $clock]
                append line [format "  gates %2d at %6.3f to %6.3f" [llength $times] \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
            if {[dict exists $macro_latency $clock]} {
                set times [dict get $macro_latency $clock]
                append line [format "  sram pins %2d at %6.3f to %6.3f" [llength $times] \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
            lappend lines $line
        }
    }
    set out [open $file a]
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
}

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

# Case analysis holds scan_en and test_mode in both modes, so the repairs
# see no slew on their nets, which sign-off still limits. A repair of slew
# and load releases them for its own call, and they are held again at the
# values of each mode before any timing repair.
set test_ports {scan_en test_mode}

proc release_test_ports {} {
    global test_ports held_value
    foreach mode {func shift} {
        set_mode $mode
        foreach port $test_ports {
            set pin [sta::get_port_pin_error port [get_ports $port]]
            set held_value($mode,$port) [sta::pin_sim_logic_value $pin]
            unset_case_analysis [get_ports $port]
        }
    }
    set_mode func
}

proc hold_test_ports {} {
    global test_ports held_value
    foreach mode {func shift} {
        set_mode $mode
        foreach port $test_ports {
            set_case_analysis $held_value($mode,$port) [get_ports $port]
        }
    }
    set_mode func
}

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# Only endpoints under the margin are repaired. The router may also pad
# endpoints that meet the margin narrowly, and the option that stops this
# comes from the tool settings as DTU_HOLD_OPTIONS.
proc repair_hold {margin} {
    set options [expr {[info exists ::env(DTU_HOLD_OPTIONS)] ? $::env(DTU_HOLD_OPTIONS) : ""}]
    repair_timing -hold -hold_margin $margin {*}$options
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# Worst slew at the scan enables and their tree over all scenes, and the
# count of pins over their slew limits with both test ports free, as
# sign-off reads them. The ports are not held again, so this comes last in
# a stage.
proc scan_enable_summary {stage file} {
    release_test_ports
    set worst 0.0
    set worst_pin ""
    foreach pin [concat [get_pins -hierarchical */SCE] [get_pins -quiet scan_en_buffer_*/A]] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set line [format "%-10s %-11s scan enable slew %.3f at %s, slew %d over their limits with test ports free" \
        $stage all $worst $worst_pin [sta::max_slew_violation_count]]
    puts $line
    set out [open $file a]
    puts $out $line
    close $out
}

# ---------------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------------

# Slow scenes take the maximum RC rules, fast ones the minimum, as at
# sign-off. The database must be saved first: extraction drops the
# router's patches.
proc read_routed_parasitics {stage} {
    global corners rc_rules flow_dir
    foreach corner $corners {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $flow_dir/${stage}_$corner.spef
    }
    foreach corner $corners {
        foreach name [scene_names] {
            if {$name eq $corner || $name eq "shift_$corner"} {
                read_spef -corner $name $flow_dir/${stage}_$corner.spef
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------

# Both ends of every met5 strap of a net, on the west and east core edges,
# as {net layer x y} in microns
proc strap_feeds {net_name} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set feeds {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} continue
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend feeds [list $net_name met5 [um [$core xMin]] $y] [list $net_name met5 [um [$core xMax]] $y]
        }
    }
    return [lsort -real -index 3 $feeds]
}
