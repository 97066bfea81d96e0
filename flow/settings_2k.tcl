# ===========================================================================
# settings_2k.tcl: layout settings of the dtu-2k derivative
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs and views
# ---------------------------------------------------------------------------

# No late change is known, so no setup reserve is kept
set sdc(reserve)           ""

set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef               $view_dir/$sram_master.lef
set sram_lib(slow)         $view_dir/${sram_master}_slow.lib
set sram_lib(fast)         $view_dir/${sram_master}_fast.lib

# Scan flops of size 4 are left out of repairs. The tree and route stages
# took about 150 more flops to size 4 for slack that sign-off does not
# need, and their Q stage takes about twice the internal energy of size 1
# on every toggle (0.13 mW at full load by the tree stage's estimate).
lappend dont_use sky130_fd_sc_hd__sdfxtp_4 sky130_fd_sc_hd__sdfrtp_4 sky130_fd_sc_hd__sdfstp_4

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set target_util            0.44
# Scan netlist area of the trial (run 26), which fixes the outline
set frozen_cell_area       239017.0
set aspect                 1.6
set core_on_rows           1

# With the south macros' top edge 0.8 um into its gcell, as for the 1 KB
# macros, 65 gcells along it overflowed on met2 in the trial's global
# route (run 26), where 32 dout1 pins a macro leave it. At 0.4 um the
# macro's met1 and met2 obstruction ends below the gcell line, and none
# overflowed.
set gcell_overlap          0.4

# Two columns of one bank per macro row
set column_count           2

# Bank b stands in column b >> 1, south for even b and north for odd b
set macro_row_regexp       {}
set macro_slot(0)          {south 0}
set macro_slot(1)          {north 0}
set macro_slot(2)          {south 1}
set macro_slot(3)          {north 1}

# Clock, reset and scan pins and the read addressing over the channel
# between columns 0 and 1
set centre_column          0

# The SRAM port clock gates stand in their banks' capture regions, so the
# centre region holds the read addressing alone
set centre_regexps         {{^u_addr\W}}

# The write data registers of the four banks stay beside the sample pins,
# so that each bank's long wires switch only for its own writes. A fence
# round all of the write unit's registers cost 0.27 mW more (run 29).
set write_region_regexps   {{^u_write\W+g_data\W} {^u_write\W+wr_data\W}}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Leaves may drive more pins at a slower edge, 0.25 ns at the slow corner
# against the base's 0.22, which keeps the register clock pins under
# sign-off's 150 ps at the typical corner. With sink clusters up to 150 um
# across this took 0.8 mW off the tree at full load in the trial (run 29).
set clock_pin_slew         0.25
set clock_tree_options     {-sink_clustering_max_diameter 150}

# Each gated clk0 net runs from the bank's capture region round the macro
# to its pin, where one buffer left 164 ps at the typical corner against
# sign-off's 150 ps (design review, P3)
set macro_clock_reach      300.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The derivative meets setup with over 0.5 ns at global route, where the
# repair still upsizes cells on paths that meet: about 2,100 at the
# higher price of period (0.15 mW at full load at sign-off) and 1,900 at
# the default (0.47 mW at global route by the flow's estimate). The repair
# therefore runs only for an endpoint under its margin, at the default
# price.
set route_area_for_setup   0
set route_setup_repair     missed
