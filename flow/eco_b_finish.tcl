# ===========================================================================
# eco_b_finish.tcl: timing and views of revision B
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set start      [clock seconds]
set reva_dir   $::env(DTU_REVA_DIR)
set patch_pins $::env(DTU_ECO_POINTS)

set view_dir   $reva_dir/views
set sram_lef   $view_dir/$sram_master.lef
set sram_lib(slow) $view_dir/${sram_master}_slow.lib
set sram_lib(fast) $view_dir/${sram_master}_fast.lib

read_views
read_def $flow_dir/final.def
set_dont_use $dont_use
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] eco_b_report.tcl]

set antenna_count [check_antennas -report_file $report_dir/antenna_eco_b_final.rpt]
note "final      all         antenna $antenna_count"
save_stage 07_finish

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
read_routed_parasitics 07_finish
changed_slack after
timing_summary after $summary
clock_summary after $summary

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1}

write_verilog $flow_dir/${design}_final.v -remove_cells $physical_cells
write_verilog $flow_dir/${design}_final_power.v -include_pwr_gnd

set python    [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_gds  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds  $sram_dir/gds/$sram_master.gds

puts [exec $python scripts/merge_gds.py $flow_dir/final.def $flow_dir/final.gds \
    --lef $tech_lef --lef $cell_lef --lef $sram_lef \
    --gds $cell_gds --gds $sram_gds 2>@1]

scan_enable_summary eco_b $summary
puts "eco_b_finish: done after [expr {[clock seconds] - $start}] s"
