# ===========================================================================
# detail.tcl: detailed route, antenna repair and fill
# ===========================================================================

set diode_cell        sky130_fd_sc_hd__diode_2
set antenna_margin    30
set route_passes      3
set filler_cells      {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again, and each repair
# needs another detailed route, so diodes are only added while a pass is
# left to wire them. Returns the count of violations in the router's DRC
# report, which is written as $report_dir/${name}_drc.rpt.
proc route_detail {name} {
    global report_dir diode_cell antenna_margin route_passes
    set drc_report $report_dir/${name}_drc.rpt
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        set antenna_count [check_antennas]
        puts "$name: detailed route pass $pass, $antenna_count antenna violations"
        if {$antenna_count == 0 || $pass == $route_passes} break
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    }

    set report [open $drc_report]
    set drc_count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $drc_count
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Filler cells in every free site, joined to the supply nets
proc place_fill {} {
    global filler_cells
    filler_placement $filler_cells
    global_connect
    check_placement
}
