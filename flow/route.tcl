# ===========================================================================
# route.tcl: global route, antennas, decap, detailed route and fill
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set start [clock seconds]
open_stage 04_cts
set ::clock_tree_built 1
read_modes

set_wire_rc -signal -resistance [lindex $wire_rc(signal) 0] -capacitance [lindex $wire_rc(signal) 1]
set_wire_rc -clock  -resistance [lindex $wire_rc(clock) 0]  -capacitance [lindex $wire_rc(clock) 1]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_padding_master -left 1 -right 1

set block [ord::get_db_block]
set summary $report_dir/route.summary
file delete $summary

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# With 0.2 on every layer, 33 gcell edges overflowed, 26 of them on met3
# at the channel mouths and beside the centre region, while met4 stayed
# under 20% used. Met1 keeps a larger cut for pin access and rails, and
# met3 and met4 give up only 5% of their tracks.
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

set setup_margin      0.05
set hold_margin       0.10

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
timing_summary repaired $summary
clock_summary repaired $summary
puts "route: repaired after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

set diode_cell        sky130_fd_sc_hd__diode_2
set antenna_margin    30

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

# Drop is taken at the real feed points, the ends of the met5 straps
set sources $report_dir/decap_sources.csv
set out [open $sources w]
foreach feed [strap_feeds VDD] {
    lassign $feed net layer x y
    puts $out [format "%.3f, %.3f, %.1f, %.2f" $x $y $strap_width 1.80]
}
close $out

analyze_power_grid -net VDD -vsrc $sources
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Eight threads when the machine has room for them
set stage_threads [thread_count]
set load [lindex [split [string trim [exec cat /proc/loadavg]]] 0]
set route_threads [expr {$load < 6.0 ? 8 : $stage_threads}]
set_thread_count $route_threads
puts "route: detailed route on $route_threads threads, load $load"

detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count $stage_threads
puts "route: detailed route after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Checks and timing
# ---------------------------------------------------------------------------

check_antennas -report_file $report_dir/antenna_routed.rpt
save_stage 05_route

set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

read_routed_parasitics 05_route
timing_summary routed $summary
clock_summary routed $summary
puts "route: done after [expr {[clock seconds] - $start}] s"
