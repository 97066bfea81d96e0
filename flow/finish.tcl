# ===========================================================================
# finish.tcl: final database, DEF, netlist, GDS and picture
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 06_eco

# ---------------------------------------------------------------------------
# Database, DEF and netlists
# ---------------------------------------------------------------------------

set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1}

save_stage 07_finish
write_def $flow_dir/final.def
write_verilog $flow_dir/${design}_final.v -remove_cells $physical_cells
write_verilog $flow_dir/${design}_final_power.v -include_pwr_gnd

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

set python    [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_gds  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds  $sram_dir/gds/$sram_master.gds

puts [exec $python scripts/merge_gds.py $flow_dir/final.def $flow_dir/final.gds \
    --lef $tech_lef --lef $cell_lef --lef $sram_lef \
    --gds $cell_gds --gds $sram_gds 2>@1]

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

set ::env(DTU_PICTURE_DEF) $flow_dir/final.def
set ::env(DTU_PICTURE_PNG) $flow_dir/routed.png
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit flow/picture.tcl > $flow_dir/routed_picture.log 2>@1
puts "finish: $flow_dir/routed.png"
