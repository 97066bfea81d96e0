# ===========================================================================
# power_split.tcl: register power with data held, for the power breakdown
# ===========================================================================

# Inputs from the environment: DTU_SPLIT_RUN, a folder of a sign-off power
# run (its layout, parasitics, activity and port loads), and DTU_SPLIT_OUT,
# the table to write. The activity is the run's, pin by pin. Each register
# is then computed again with every pin but its clock held still, which
# leaves the power of its clock pin alone.

set start [clock seconds]
set run  $::env(DTU_SPLIT_RUN)
set out  $::env(DTU_SPLIT_OUT)
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
              {*}[glob $run/power/macro*.lib]]

# ---------------------------------------------------------------------------
# Design, parasitics, activity
# ---------------------------------------------------------------------------

foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
set spef [glob $run/parasitics/tt_025C_1v80.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# ---------------------------------------------------------------------------
# Registers as run, then with their data held
# ---------------------------------------------------------------------------

set sequential {^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr)}
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[regexp $sequential [get_property $inst ref_name]]} { lappend registers $inst }
}
if {![llength $registers]} { puts "power split: no registers found"; exit 1 }

set scene [sta::cmd_scene]
puts "power split: [llength $registers] registers, activity read after [expr {[clock seconds] - $start}] s"

set held 0
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        set duty 0.5
        if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
        sta::set_power_pin_activity $pin 0 $duty
        incr held
    }
}

puts "power split: $held pins held after [expr {[clock seconds] - $start}] s"
set table [open $out w]
puts $table "instance\tcell\tclock_pin_w"
foreach inst $registers {
    set name [get_full_name $inst]
    set clock_only [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] [lindex $clock_only 3]] \t]
}
close $table
puts "power split: [llength $registers] registers, $held pins held, table $out"
