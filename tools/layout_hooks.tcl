# ===========================================================================
# layout_hooks.tcl: layout steps that use the router's own commands
# ===========================================================================

# Activity of a test for the power report: the ports of the test's VCD are
# played through the netlist, and the activities stay for report_power
proc set_test_activity {vcd report} {
    report_power_profile -input_vcd $vcd > $report
}
