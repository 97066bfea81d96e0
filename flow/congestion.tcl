# ===========================================================================
# congestion.tcl: global route of a placed trial, before the tree
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 03_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route stage's adjustments
foreach {layer adjustment} {met1 0.30 met2 0.20 met3 0.05 met4 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report $report_dir/congestion_trial.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report
if {![file exists $report]} {
    puts "congestion: no gcell over its capacity"
}
