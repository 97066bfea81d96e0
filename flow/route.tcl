# ===========================================================================
# route.tcl: global route, antennas, decap, detailed route and fill
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] detail.tcl]

set start [clock seconds]
open_stage 04_cts
set ::clock_tree_built 1
read_modes
read_reserve func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_padding_master -left 1 -right 1

# and2_0 breaks npc.2 beside many cells, as in the tree stage
set_dont_use sky130_fd_sc_hd__and2_0

# Estimates on global routes go by layer. The technology LEF's values give
# half the wire capacitance that extraction finds on this block, and the
# platform's correlated ones come within 3% of the maximum RC rules.
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set summary $report_dir/route.summary
file delete $summary

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# With 0.2 on every layer, 77 gcell edges overflowed by 89 tracks, 68 of
# them on met3 in the channel beside the centre region and under the north
# macros' pins, while met4 stayed under 20% used. Met1 keeps a larger cut
# for pin access and rails, and met3 and met4 give up only 5% of their
# tracks. That left 36 tracks over on 34 edges, which detailed routing
# absorbs.
set layer_adjustment {met1 0.30 met2 0.20 met3 0.05 met4 0.05}

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion_global.rpt
puts "route: global route after [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
timing_summary global $summary

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

# Sign-off reads port paths up to 0.12 ns worse than the flow, because its
# own reading of the SDC picks another register as the mean clock arrival.
set setup_margin      0.30

# At the fast corner sign-off reads up to 0.046 ns less hold slack than
# these estimates at 99% of the endpoints under 0.3 ns, and 0.103 ns at
# the worst one. The margin covers the first figure, and the ECO stage
# repairs the rest on extracted wires. Each extra 10 ps of hold at the
# scan and sample inputs costs about 25 ps of setup on the same paths.
set hold_margin       0.05

# The detailed router's detours add load that the global routes do not show
set route_slew_margin 30

# The 10 ns grade's sample inputs cross the whole die to the time base,
# and the repair took back the buffers on them as not worth their area
# (run 31)
source $::env(DTU_LAYOUT_HOOKS)
if {$route_area_for_setup} {
    allow_area_for_setup
}

# The test ports are free for the limit repairs, or the test_mode tree
# keeps the chains of small inverters that timing repair left on it
global_route -start_incremental
release_test_ports
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
hold_test_ports
set worst_setup [tcl::mathfunc::min {*}[lmap name [scene_names] {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] max]
}]]
if {$route_setup_repair eq "always" || $worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    puts "route: no setup repair, worst slack $worst_setup ns"
}
release_test_ports
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
hold_test_ports
hold_endpoint_report $report_dir/hold_route_before.tsv
repair_hold $hold_margin
legalize
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
timing_summary repaired $summary
hold_endpoint_report $report_dir/hold_route_repaired.tsv
clock_summary repaired $summary
puts "route: repaired after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/antenna_global.rpt
write_db $flow_dir/05_1_global.odb

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------

# Capacitance of each decap cell: its gate area, from the kit's netlist,
# times about 8.3 fF/um2 of thin oxide
set decap_cells {
    sky130_fd_sc_hd__decap_12 0.056
    sky130_fd_sc_hd__decap_8  0.034
    sky130_fd_sc_hd__decap_6  0.023
    sky130_fd_sc_hd__decap_4  0.012
}
set decap_target      100.0
set supply_voltage    1.80

# Drop is taken at the real feed points, the ends of the met5 straps
set sources $report_dir/decap_sources.csv
set out [open $sources w]
foreach feed [strap_feeds VDD] {
    lassign $feed net layer x y
    puts $out [format "%.3f, %.3f, %.1f, %.2f" $x $y $strap_width $supply_voltage]
}
close $out

analyze_power_grid -net VDD -vsrc $sources
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------

set drc_count [route_detail route]
puts "route: detailed route after [expr {[clock seconds] - $start}] s, $drc_count violations"

place_fill

# ---------------------------------------------------------------------------
# Checks and timing
# ---------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $report_dir/antenna_routed.rpt]
save_stage 05_route

set out [open $summary a]
puts $out [format "%-10s %-11s drc %d  antenna %s" routed all $drc_count $antenna_count]
close $out

set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

read_routed_parasitics 05_route
timing_summary routed $summary
hold_endpoint_report $report_dir/hold_route_after.tsv
clock_summary routed $summary
report_clock_skew                                                            > $report_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew capacitance fanout} >> $report_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3                 >> $report_dir/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $report_dir/route_timing.rpt
scan_enable_summary routed $summary
puts "route: done after [expr {[clock seconds] - $start}] s"
