# ===========================================================================
# eco.tcl: slew and timing repair on the routed block
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] detail.tcl]

set start [clock seconds]
open_stage 05_route
set ::clock_tree_built 1
read_modes
read_reserve func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_padding_master -left 1 -right 1
set_dont_use sky130_fd_sc_hd__and2_0

# New nets have no extracted values and are estimated by layer
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set summary $report_dir/eco.summary
file delete $summary

# ---------------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------------

set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

read_routed_parasitics 06_eco_input
timing_summary routed $summary

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Sign-off reads about 0.04 ns less slew than this extraction at the
# scan enables, so the ordinary margin is enough here
set eco_slew_margin   10
set setup_margin      0.10

# Sign-off extracts with the same minimum RC rules at the fast corner, and
# still reads up to 0.042 ns less hold slack than this stage at the
# endpoints under 0.3 ns
set hold_margin       0.05

# Every cell that the repairs keep as it was is LOCKED for the legalizer,
# so that only new and resized cells move
proc record_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc place_changes {original_master} {
    set locked {}
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $original_master $name] && [dict get $original_master $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr changed
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect
    return $changed
}

set original_master [record_masters]

remove_fillers
global_route -start_incremental

release_test_ports
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
hold_test_ports
repair_timing -setup -setup_margin $setup_margin
hold_endpoint_report $report_dir/hold_eco_before.tsv
repair_hold $hold_margin

puts "eco: [place_changes $original_master] new or resized cells placed"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
puts "eco: repaired after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------

set drc_count [route_detail eco]
puts "eco: detailed route after [expr {[clock seconds] - $start}] s, $drc_count violations"

# The repair judges a changed net by estimates, and its detailed route can
# come out longer: on the 10 ns grade two pins ended 0.02 ns over the slew
# limit (run 31). Slew is therefore read once more on extracted wires, and
# pins over the limit are repaired and routed again.
read_routed_parasitics 06_eco_slew
release_test_ports
set slew_over [sta::max_slew_violation_count]
if {$slew_over > 0} {
    set original_master [record_masters]
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
    puts "eco: $slew_over pins over the slew limit, [place_changes $original_master] new or resized cells placed"
    global_route -end_incremental
    hold_test_ports
    set drc_count [route_detail eco]
    puts "eco: slew repair routed after [expr {[clock seconds] - $start}] s, $drc_count violations"
}
hold_test_ports

place_fill

# ---------------------------------------------------------------------------
# Checks and timing
# ---------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $report_dir/antenna_eco.rpt]
save_stage 06_eco

set out [open $summary a]
puts $out [format "%-10s %-11s drc %d  antenna %s" eco all $drc_count $antenna_count]
close $out

read_routed_parasitics 06_eco
timing_summary eco $summary
hold_endpoint_report $report_dir/hold_eco_after.tsv
clock_summary eco $summary
report_clock_skew                                                            > $report_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew capacitance fanout} >> $report_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3                 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $report_dir/eco_timing.rpt
report_design_area
scan_enable_summary eco $summary
puts "eco: done after [expr {[clock seconds] - $start}] s"
