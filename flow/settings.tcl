# ===========================================================================
# settings.tcl: layout settings of dtu, by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs and outputs
# ---------------------------------------------------------------------------

set design                 dtu
set netlist                [expr {[info exists ::env(DTU_NETLIST)] ? $::env(DTU_NETLIST) : "build/synth/dtu.v"}]
set flow_dir               [expr {[info exists ::env(DTU_FLOW_DIR)] ? $::env(DTU_FLOW_DIR) : "build/flow"}]
set view_dir               build/flow/views
set report_dir             $flow_dir/reports

set sdc(func)              [expr {[info exists ::env(DTU_SDC_FUNC)]  ? $::env(DTU_SDC_FUNC)  : "constraints/dtu_func.sdc"}]
set sdc(shift)             [expr {[info exists ::env(DTU_SDC_SHIFT)] ? $::env(DTU_SDC_SHIFT) : "constraints/dtu_shift.sdc"}]
set sdc(reserve)           constraints/dtu_eco_reserve.sdc

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set platform_dir           $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir           $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef               $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef               $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master            sky130_sram_1kbyte_1rw1r_8x1024_8
set sram_lef               $view_dir/$sram_master.lef
set sram_lib(slow)         $view_dir/${sram_master}_slow.lib
set sram_lib(fast)         $view_dir/${sram_master}_fast.lib

set corners                {slow fast}
set cell_lib(slow)         $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(fast)         $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Added to every SRAM input pin, which the kit's LEF leaves without antenna data
set sram_antenna_gate_area 0.06

# and2_0 beside some cells breaks npc.2 (run 03)
set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site                   unithd
set target_util            0.44
# Scan netlist area at RTL freeze (run 06), which fixes the outline
set frozen_cell_area       235083.0
set aspect                 2.0
set die_margin             5.0

# Columns of bank pairs and the channels between them
set west_channel           40.0
set column_channel         60.0
set write_strip            40.0
set column_count           4

# Global-route cells are 15 met2 pitches.  A macro edge that lies just
# inside a gcell keeps that gcell open for the pins on it.
set gcell_pitch            6.9
set gcell_overlap          0.8

# South row N, north row FS; columns 1 and 3 mirrored
set macro_orient(south,0)  R0
set macro_orient(south,1)  MY
set macro_orient(south,2)  R0
set macro_orient(south,3)  MY
set macro_orient(north,0)  MX
set macro_orient(north,1)  R180
set macro_orient(north,2)  MX
set macro_orient(north,3)  R180

# Bank index and row from the macro instance name
set macro_bank_regexp      {g_bank\W*(\d+)\W}
set macro_row_regexp       {u_(south|north)}

set macro_halo             3.0
set tap_master             sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master          sky130_fd_sc_hd__decap_3
set tap_distance           14

# Pin groups by edge.  Samples enter beside the central channel, outputs
# leave anywhere on the east edge.  On the north edge the AHB group lies
# over the east region, clock, reset and scan over the channel between
# columns 1 and 2.
set pin_layer(horizontal)  met3
set pin_layer(vertical)    met2
set pin_group(sample)      {smp_*}
set pin_group(output)      {out_*}
set pin_group(ahb)         {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp}
set pin_group(centre)      {clk rst_n scan_en test_mode scan_in* scan_out*}
set pin_edge(sample)       left
set pin_edge(output)       right
set pin_edge(ahb)          top
set pin_edge(centre)       top
set centre_column          1

# Fences: capture registers of each bank pair under its dout1 pins, read
# addressing and the SRAM clock gate in the middle of the array
set capture_regexp         {^g_bank\W*%d\W+u_bank\W}
set centre_regexps         {{^u_addr\W} {^u_sram_gate\W}}
set centre_region_width    160.0
# Registers fenced at the west end of the central channel, none here
set write_region_regexps   {}
set write_region_width     60.0
# At the 10 ns grade the time base's registers are fenced at the east edge
# of the east region, level with the central channel: the sample inputs
# reach it along the channel, where in the north-east they missed setup
# by 0.04 ns. The region's west end stays free for the repeaters of the
# wires that leave the channel (run 31).
set timebase_region_regexps {}
set timebase_region_width  150.0
if {[info exists ::env(DTU_CLK_PERIOD)] && $::env(DTU_CLK_PERIOD) < 12.5} {
    set timebase_region_regexps {{^u_timebase\W}}
}
set region_density         0.30

# Scan flip-flops: functional masters, the prefix of their scan twins and
# the twins themselves
set flop_masters           {sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf*}
set scan_prefix            s
set scan_masters           {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set scan_enable_port       scan_en

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width             0.48
set stripe_width           1.6
set stripe_pitch           27.2
set stripe_offset          13.6
set strap_width            1.6
set strap_pitch            27.2
set strap_offset           6.8
set macro_pg(power)        vccd1
set macro_pg(ground)       vssd1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density          0.50
set place_options          -timing_driven
set slew_margin            10
set cap_margin             10
set signal_layers          met1-met4
set clock_layers           met3-met4

# Wire values for estimates: minimum-width met2 (signal) and met3 (clock),
# LEF sheet resistance, capacitance with neighbours included
set wire_rc(signal)        {8.9e-4 1.6e-4}
set wire_rc(clock)         {1.6e-4 2.0e-4}

set repeater_cell          sky130_fd_sc_hd__buf_4
set tie_padding_master     sky130_fd_sc_hd__conb_1

# Scan chains: seven on clk, one on hclk
set chain_count(clk)       7
set chain_count(hclk)      1
set chain_first(clk)       0
set chain_first(hclk)      7
set scan_band              40.0

# Each scan input reaches its chain, and each chain its scan output,
# through an AND with scan_en, so that in functional mode the chain's first
# SCD sees a constant and the output holds the RTL's low value. The ports'
# functional budget (10 ns from the sample clock) leaves no time at the
# 10 ns grade, and a constant has no path to time.
set scan_port_gate         sky130_fd_sc_hd__and2_4

# First stages of dtu_sync and dtu_reset_sync, which may not end a chain
set sync_first_regexp      {(sync|u_rst_\w+)\W+stage1_q\W}

# Spare cells (DTU specification, section 15): islands in proportion to
# the synthesized logic of each tile of the free regions, 1% of it in all,
# and a bank beside the registers of each control unit, in two halves,
# sized for a new next value of a 16-bit register field
set spare_share            0.01
set spare_tile             150.0
set spare_exclude_regexp   {^(rebuffer|load_slew)}
set spare_island {
    sky130_fd_sc_hd__nand2_2   2
    sky130_fd_sc_hd__nor2_2    2
    sky130_fd_sc_hd__inv_2     2
    sky130_fd_sc_hd__a21oi_2   1
    sky130_fd_sc_hd__o21ai_2   1
    sky130_fd_sc_hd__mux2_2    2
    sky130_fd_sc_hd__xor2_2    1
    sky130_fd_sc_hd__buf_2     1
    sky130_fd_sc_hd__buf_8     1
    sky130_fd_sc_hd__sdfrtp_1  1
}
set spare_banks {
    u_addr      clk
    u_write     clk
    u_timebase  clk
    u_cdc       hclk
    u_ahb       hclk
}
set spare_bank {
    sky130_fd_sc_hd__mux2_2    8
    sky130_fd_sc_hd__nor2_4    2
    sky130_fd_sc_hd__nand2_4   2
    sky130_fd_sc_hd__inv_4     2
    sky130_fd_sc_hd__a21oi_2   1
    sky130_fd_sc_hd__o21ai_2   1
    sky130_fd_sc_hd__xor2_2    1
    sky130_fd_sc_hd__buf_2     1
    sky130_fd_sc_hd__buf_8     2
    sky130_fd_sc_hd__sdfrtp_1  1
}
set spare_bank_rows        2
set spare_bank_spacing     60.0

# ---------------------------------------------------------------------------
# Checks of the placed block
# ---------------------------------------------------------------------------

# Start target 44% on the scan netlist and taps.  Repair of slew and load
# at the slow corner adds up to eight points in placement and the spare
# cells 0.7 (section 15 of the specification), and no region may pass 58%,
# so that the tree and hold repair end below the 68% that routes cleanly
# on met1 to met4.  Around dtu_addr the bank of spares needs free sites.
set util_limit(start)      0.445
set util_limit(total)      0.53
set util_limit(region)     0.58
set util_limit(addr)       0.50

# The 10 ns grade keeps the frozen outline, so its scan netlist no longer
# sizes the core. Synthesis for the shorter clock starts it at 44.7%
# (run 24), and the same eight points of repair and 0.7 of spares give
# its own limits. Regions and windows keep the limits above.
if {[info exists ::env(DTU_CLK_PERIOD)] && $::env(DTU_CLK_PERIOD) < 12.5} {
    set util_limit(start)  0.45
    set util_limit(total)  0.54
}
set addr_regexp            {^u_addr\W}
set addr_window_margin     20.0

# Local density: logic cells over the free rows of each window.  No window
# may pass 85%, the densest 60 um window seen on a base that routed clean
# (the spare-cell trial, DTU design review, section 5).  Run 21's base
# routed with 76.6% by this count.  Port and hold buffers at the AHB pins
# add up to 19 points to a window after placement.  A window under half
# free rows holds only a few rows along a macro edge and is not checked.
set density_window         60.0
set density_step           10.0
set density_min_free       0.5
set util_limit(window)     0.85
set spare_name_regexp      {^(spare_[a-z]+_(bank)?\d+)_}

set repeater_masters       {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__bufinv_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}
set clock_gate_masters     {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}
set physical_masters       {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_ef_sc_hd__*}
set fill_masters           {sky130_fd_sc_hd__fill_* sky130_ef_sc_hd__fill_*}

# Ties of the SRAM's constant pins stand next to those pins
set keepout_masters        {sky130_fd_sc_hd__conb_1}
set chain_balance          2


# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# 2: clk gates in a cluster under the pin, one tree built through them
# (DTU specification, section 8.1); 1: the same cluster for every clock,
# a tree for each gate and delay cells to balance them (runs 08 and 10,
# not kept); 0: one tree a clock around the gates where placement left them
set clock_gate_cluster     2
set cluster_clock_ports    {clk}

# Cells of the trees below the root buffer, and further options of the
# tree builder
set clock_tree_cells       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_tree_options     {}

# Sign-off allows 150 ps at the clock pins at the typical corner. Without
# a limit the tree reached 142 ps there. This one gave 126 ps, where 0.18
# gave 94 ps for 0.5 ns more latency, which the port paths pay for in
# derate. It holds for the tree alone: the mode constraints replace it.
set clock_pin_slew         0.22

# Macro clock pins farther than the reach from their driver get a buffer
# of their own at the pin; 0 is off
set macro_clock_pins       {clk0 clk1}
set macro_clock_reach      0
set macro_clock_cell       sky130_fd_sc_hd__clkbuf_8

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Setup repair on global routes may spend area at a higher price of period
# (1 on, 0 off). The 10 ns grade needs it for the sample inputs' paths
# across the die (run 31).
set route_area_for_setup   1

# Setup repair on global routes runs always, or with "missed" only where
# an endpoint is under the stage's margin
set route_setup_repair     always

# ---------------------------------------------------------------------------
# Derivative on four 2 KB SRAMs
# ---------------------------------------------------------------------------

# DTU_BUFFER = 2k selects the settings of dtu-2k, which differ from the
# ones above by stage (DTU specification, section 17)
if {[info exists ::env(DTU_BUFFER)] && $::env(DTU_BUFFER) eq "2k"} {
    source [file join [file dirname [info script]] settings_2k.tcl]
}

