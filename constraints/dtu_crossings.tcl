# ===========================================================================
# dtu_crossings.tcl: reset input and clk/hclk crossings
# ===========================================================================

# One sample period of the grade (dtu_grade.tcl), in both modes
set crossing_bound $sample_period

# ---------------------------------------------------------------------------
# Sample-domain reset
# ---------------------------------------------------------------------------

set_input_delay 0.0 -clock clk [get_ports rst_n]

# rst_n is asynchronous to both clocks. Bound its wires to one sample period,
# from the pin to the clears of the two reset synchronizers (and, while
# test_mode bypasses them, to the clears of their registers).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# No hold or removal check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# clk and hclk
# ---------------------------------------------------------------------------

# Pins of one clock's registers and clock gates that the registers of the
# other clock reach: synchronizer first stages, qualified copies and the
# enables that the synchronized request qualifies
proc crossing_ends {launch capture} {
    set reached {}
    foreach pin [get_fanout -from [all_registers -clock $launch -output_pins] -flat] {
        dict set reached [get_full_name $pin] 1
    }

    set candidates [concat [all_registers -clock $capture -data_pins] [all_registers -clock $capture -async_pins]]
    foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
        set clocks [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
        if {$capture in [lmap clock $clocks { get_name $clock }]} {
            lappend candidates {*}[get_pins -of_objects $gate -filter "name == GATE"]
        }
    }

    set ends {}
    foreach pin $candidates {
        if {[dict exists $reached [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    return $ends
}

set hclk_to_clk [crossing_ends hclk clk]
set clk_to_hclk [crossing_ends clk hclk]

if {[llength $hclk_to_clk]} {
    # The request synchronizer and the staging words that it qualifies are
    # sampled asynchronously. Bound the wires to one sample period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $hclk_to_clk

    # Asynchronous capture, so no hold check from hclk
    set_false_path -hold -from [get_clocks hclk] -to $hclk_to_clk
}

if {[llength $clk_to_hclk]} {
    # The acknowledge and status synchronizers and the snapshot copies are
    # sampled asynchronously. Bound the wires to one sample period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $clk_to_hclk

    # Asynchronous capture, so no hold check from clk
    set_false_path -hold -from [get_clocks clk] -to $clk_to_hclk
}
