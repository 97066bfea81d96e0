# ===========================================================================
# power_report.tcl: power of a saved stage on a test's ports
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(DTU_POWER_STAGE)
set vcd   $::env(DTU_POWER_VCD)
set out   $report_dir/power_$stage
foreach file [list $flow_dir/$stage.odb $vcd] {
    if {![file exists $file]} { error "power report: no $file" }
}

# ---------------------------------------------------------------------------
# Typical corner, estimated wires
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib
read_db $flow_dir/$stage.odb
read_sdc $sdc(func)
set_wire_estimates
if {[llength [get_cells -quiet -hierarchical *clkbuf*]]} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Activity of the test, then power
# ---------------------------------------------------------------------------

# The whole run counts, its start-up included, where the sign-off power
# check takes the steady part alone
source $::env(DTU_LAYOUT_HOOKS)
set_test_activity $vcd $out.profile
report_power > $out.rpt
write_verilog $out.v

set sequential {^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr)}
set scene [sta::cmd_scene]
set table [open $out.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
    if {[regexp $sequential $cell]} { lappend registers $inst }
}
close $table

# Registers again with every pin but the clock held
set held {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} { lappend held $pin }
    }
}
set_power_activity -pins $held -activity 0 -duty 0.5
set table [open $out.held.tsv w]
puts $table "instance\tcell\tclock_pin_w"
foreach inst $registers {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        [lindex [sta::instance_power $inst $scene] 3]] \t]
}
close $table
puts "power report: $out.rpt, $out.tsv, $out.held.tsv, $out.v"
