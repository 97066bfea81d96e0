# ===========================================================================
# dtu_func.sdc: functional mode constraints
# ===========================================================================

set constraint_dir [file dirname [info script]]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

source [file join $constraint_dir dtu_grade.tcl]

create_clock -name clk  -period $sample_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -setup 0.6   [get_clocks hclk]
set_clock_uncertainty -hold  0.05  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Functional operation runs through the reset synchronizers and the SRAM selects
set_case_analysis 0 [get_ports test_mode]

# Functional operation keeps every scan multiplexer on its data input
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads, derates and slew limit
# ---------------------------------------------------------------------------

source [file join $constraint_dir dtu_environment.tcl]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Sample interface (clk)
# ---------------------------------------------------------------------------

set at_clk [at_mean_arrival clk]

set sample_in  [get_ports {smp_data[*] smp_valid smp_epoch}]
set sample_out [get_ports {out_data[*] out_valid out_invalid out_epoch}]

set_input_delay  {*}$at_clk -max 5.0 $sample_in
set_input_delay  {*}$at_clk -min 0.0 $sample_in
set_output_delay {*}$at_clk -max 5.6 $sample_out
set_output_delay {*}$at_clk -min 0.0 $sample_out

# ---------------------------------------------------------------------------
# AHB-Lite interface (hclk)
# ---------------------------------------------------------------------------

set at_hclk [at_mean_arrival hclk]

set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]

set_input_delay  {*}$at_hclk -max 10.0 $ahb_in
set_input_delay  {*}$at_hclk -min 0.0  $ahb_in
set_output_delay {*}$at_hclk -max 10.0 $ahb_out
set_output_delay {*}$at_hclk -min 0.0  $ahb_out

# ---------------------------------------------------------------------------
# Scan ports (chains 0 to 6 on clk, chain 7 on hclk)
# ---------------------------------------------------------------------------

set scan_clk_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_hclk_in  [get_ports {scan_in[7]}]
set scan_hclk_out [get_ports {scan_out[7]}]

set_input_delay  {*}$at_clk  -max 10.0 $scan_clk_in
set_input_delay  {*}$at_clk  -min 0.0  $scan_clk_in
set_output_delay {*}$at_clk  -max 10.0 $scan_clk_out
set_output_delay {*}$at_clk  -min 0.0  $scan_clk_out
set_input_delay  {*}$at_hclk -max 10.0 $scan_hclk_in
set_input_delay  {*}$at_hclk -min 0.0  $scan_hclk_in
set_output_delay {*}$at_hclk -max 10.0 $scan_hclk_out
set_output_delay {*}$at_hclk -min 0.0  $scan_hclk_out

# ---------------------------------------------------------------------------
# Reset and crossings
# ---------------------------------------------------------------------------

source [file join $constraint_dir dtu_crossings.tcl]
