# ===========================================================================
# synth.tcl: gatesyn script for dtu at the slow corner
# ===========================================================================

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set sources   [lrange $argv 2 end]

set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set hd_dir    $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir  $pdk_root/sky130A/libs.ref/sky130_sram_macros
set sram      [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "sky130_sram_1kbyte_1rw1r_8x1024_8"}]
set defines   [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set effort    [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The cell library goes first, since it sets the units
read_liberty $hd_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib

# Wires are estimated from the routing layers, not the wire load model
read_lef $hd_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $hd_dir/lef/sky130_fd_sc_hd.lef
read_lef $sram_dir/lef/$sram.lef

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Probe cells carry metal on every layer, and the lpflow cells belong to
# power domains that this block does not have.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Scan flops are swapped in after the floorplan. An enable flop would become
# sedfxtp there, which costs twice the scan delay of a mux in front of sdfxtp.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}

# Delay cells are left to hold repair in the layout
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its name and its polarity, constant and
# equal ones too, so that equivalence and the sign-off RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set define_options {}
foreach name $defines {
    lappend define_options -define $name
}
read_rtl -top dtu -ignore_assertions {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The SDC's derates reach the reports but not the build, so paths between
# registers are built 10% long: the layout's 5% and as much again for the
# scan multiplexers and the wires that the estimate misses.
set_layout_estimate -figures {derate 0.10}

# Instantiated clock gates stay as written, always-enabled ones included
set clock_gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Tie cells of the ID revision field stay as written, so that the read
# multiplexer keeps an input for each bit that metal can change
set revision_ties [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

synthesize -effort $effort -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_results                            > $out_dir/results.txt
report_cell_usage                         > $out_dir/cells.txt
report_estimate -path_count 4             > $out_dir/estimate.txt
report_checks -path_count 20 -format end  > $out_dir/endpoints.txt
report_checks -path_count 5               > $out_dir/paths.txt
write_register_record                       $out_dir/registers.tsv
write_netlist                               $out_dir/dtu.v
