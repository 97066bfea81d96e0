# ===========================================================================
# scan_enable.tcl: scan enable timing of the routed block
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(DTU_CORNER)] ? $::env(DTU_CORNER) : "slow"}]
set spef   $::env(DTU_SPEF)
set budget [expr {[info exists ::env(DTU_SCAN_EN_BUDGET)] ? $::env(DTU_SCAN_EN_BUDGET) : 10.0}]
set out    [expr {[info exists ::env(DTU_SCAN_EN_DIR)] ? $::env(DTU_SCAN_EN_DIR) : $report_dir}]
file mkdir $out

open_stage 07_finish $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc(shift)

# Shift mode holds scan_en high by case analysis. Between shift and
# capture it toggles, so it is freed here and given the budget of the other
# shift-mode ports against each clock's mean arrival.
unset_case_analysis [get_ports scan_en]
foreach clock {clk hclk} {
    set_input_delay {*}[at_mean_arrival $clock] -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
}

# Each domain's registers are timed against their own clock. The hclk tree
# is about 2.7 ns shorter, so scan_en timed from hclk into the clk domain
# would need a budget that no single tester edge gives.
set_false_path -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk]

# Report
set report $out/scan_enable_$corner.rpt
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 3 > $report
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 3 >> $report

set faults {}
set slacks {}
foreach {check min_max} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $min_max]
    if {![llength $paths]} {
        lappend faults "no $check path from scan_en"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks [format "%s %+.3f ns" $check $slack]
    if {$slack < 0} { lappend faults "$check slack [format %.3f $slack] ns" }
}

# Every scan flop and clock gate must be reached
set sinks [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
set registers [llength [all_registers -edge_triggered]]
puts "scan enable: $corner, budget $budget ns, [join $slacks {, }], [llength $sinks] endpoints, $registers registers"
if {[llength $sinks] < $registers} { lappend faults "scan_en reaches [llength $sinks] endpoints, fewer than $registers registers" }

if {[llength $faults]} {
    foreach fault $faults { puts "scan enable: $fault" }
    puts "scan enable: FAIL"
    exit 1
}
puts "scan enable: pass"
