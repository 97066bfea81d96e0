# ===========================================================================
# layout_hooks.tcl: layout steps that use the router's own commands
# ===========================================================================

# Activity of a test for the power report: the ports of the test's VCD are
# played through the netlist, and the activities stay for report_power
proc set_test_activity {vcd report} {
    report_power_profile -input_vcd $vcd > $report
}

# Setup repair may spend more area on a miss: the core has room, and the
# default price of area stops it short of closing the clock
proc allow_area_for_setup {} {
    set_opt_config -area_per_period 20
}
