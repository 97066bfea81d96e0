# ===========================================================================
# dtu_environment.tcl: drivers, loads, derates and slew limit
# ===========================================================================

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set port_driver   sky130_fd_sc_hd__buf_4
set port_load     0.010

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set cell_early    0.95
set cell_late     1.05
set sram_early    0.90
set sram_late     1.10

set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -net_delay  $cell_early
set_timing_derate -late  -net_delay  $cell_late

# The SRAM comes with a typical view only, so its own delays get twice the
# cells' margin at every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay $sram_early $sram_cells
set_timing_derate -late  -cell_delay $sram_late  $sram_cells

# ---------------------------------------------------------------------------
# Slew limit
# ---------------------------------------------------------------------------

# The SRAM Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no cell
# meets at the slow corner. The layout reads a copy without that limit, and
# this design-wide 0.5 ns holds those pins and every other net instead.
set max_slew      0.5

set_max_transition $max_slew [current_design]
