# ===========================================================================
# timing.tcl: slow-corner timing of the placed block
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

set mode  [expr {[info exists ::env(DTU_MODE)] ? $::env(DTU_MODE) : "func"}]
set stage 03_place

open_stage $stage slow
read_sdc $sdc($mode)
set_wire_estimates
estimate_parasitics -placement

# Clocks stay ideal until the tree is built
puts "timing: $stage, mode $mode, corner slow, placement parasitics, ideal clocks"
set report $report_dir/timing_$mode.rpt
report_worst_slack -max -digits 3                                       > $report
report_worst_slack -min -digits 3                                      >> $report
report_tns -digits 3                                                   >> $report
report_clock_min_period                                                >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 \
    -fields {slew capacitance fanout}                                  >> $report
report_checks -path_delay min -group_path_count 3 -digits 3            >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators   >> $report

set summary [open $report_dir/timing_$mode.summary w]
foreach {check min_max} {setup max hold min} {
    set line "$mode slow $check worst slack [sta::format_time [sta::worst_slack_cmd $min_max] 3] ns"
    puts $summary $line
    puts "timing: $line"
}
close $summary
