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
