# ===========================================================================
# path_report.tcl: worst path of each timing group, routed block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode        [expr {[info exists ::env(DTU_MODE)]        ? $::env(DTU_MODE)        : "func"}]
set corner      [expr {[info exists ::env(DTU_CORNER)]      ? $::env(DTU_CORNER)      : "slow"}]
set signoff_dir [expr {[info exists ::env(DTU_SIGNOFF_DIR)] ? $::env(DTU_SIGNOFF_DIR) : "build/signoff/$design"}]
set out_dir     [expr {[info exists ::env(DTU_PATHS_DIR)]   ? $::env(DTU_PATHS_DIR)   : $report_dir}]

if {$mode ni {func shift} || $corner ni $corners} {
    error "path report: no mode $mode or corner $corner"
}

# Setup is reported at the slow corner and hold at the fast one
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# ---------------------------------------------------------------------------
# Layout and parasitics
# ---------------------------------------------------------------------------

# Only this corner's views are loaded, since with both corners in one
# session the fast corner takes slow delays.
regexp {__(\w+)\.lib$} $cell_lib($corner) -> corner_name
set stage [expr {[info exists ::env(DTU_PATH_STAGE)] ? $::env(DTU_PATH_STAGE) : "07_finish"}]
set layout $flow_dir/$stage.odb

if {$stage eq "07_finish"} {
    set spef $signoff_dir/parasitics/$corner_name.spef
    foreach file [list $layout $spef] {
        if {![file exists $file]} {
            error "path report: no $file"
        }
    }

    # The SRAM has a typical view only, which sign-off reads at every corner
    read_liberty $cell_lib($corner)
    read_liberty $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib
    read_db $layout

    # Names in the SPEF are split at its own divider
    proc read_parasitics {file} {
        set in [open $file]
        set divider /
        while {[gets $in line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
            if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
        }
        close $in
        set_hierarchy_separator $divider
        read_spef $file
        set_hierarchy_separator /
    }

    read_parasitics $spef
    set ::clock_tree_built 1
    read_sdc $sdc($mode)

    # Read again after the constraints, as sign-off does. The port budgets ask
    # for clock arrivals while the constraints are read, and a load set after
    # that may not reach a net's reduced model.
    read_parasitics $spef
} else {
    # A trial stage before the tree: the flow's views, placement
    # parasitics and ideal clocks
    if {![file exists $layout]} {
        error "path report: no $layout"
    }
    set spef "placement parasitics"
    source [file join [file dirname [info script]] common.tcl]
    open_stage $stage $corner
    read_sdc $sdc($mode)
    set_wire_estimates
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

proc flops {clock} {
    global sram_master
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[get_property $cell ref_name] ne $sram_master} {
            lappend found $cell
        }
    }
    return $found
}

# Worst path over one or more selections, each a list of report_checks
# options, as {slack start end stages}. A stage is a line of the data path
# as {pin cell delay}, from the clock pin of a register start on.
proc worst_path {name selections} {
    global delay
    set worst {}
    foreach options $selections {
        foreach {option objects} $options {
            if {[string match -* $option] && ![llength $objects]} {
                error "path report: $name has nothing in $option"
            }
        }
        with_output_to_variable report [list report_checks -path_delay $delay {*}$options \
            -group_path_count 1 -endpoint_path_count 1 -format full -digits 4 -no_line_splits]
        foreach block [lrange [split [string map [list "Startpoint: " \x01] $report] \x01] 1 end] {
            set path [read_path $block]
            if {$worst eq "" || [lindex $path 0] < [lindex $worst 0]} {
                set worst $path
            }
        }
    }
    if {$worst eq ""} {
        error "path report: no path in $name"
    }
    return $worst
}

proc read_path {block} {
    set stages {}
    foreach line [split $block \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> step pin cell]} {
            lappend stages [list $pin $cell $step]
        }
    }
    if {![llength $stages] || ![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $block -> slack]} {
        error "path report: cannot read the path from [lindex [split $block] 0]"
    }
    return [list $slack [lindex $stages 0 0] [lindex $stages end 0] $stages]
}

proc excerpt {name path} {
    lassign $path slack start end stages
    set lines [list [format "%-36s slack %8.3f ns" $name $slack]]
    lappend lines [format "    %-6s %s" start $start]
    lappend lines [format "    %-6s %s" end $end]
    foreach stage [lrange [lsort -real -decreasing -index 2 $stages] 0 2] {
        lassign $stage pin cell step
        lappend lines [format "    %-6s %-56s %-34s %6.3f" stage $pin $cell $step]
    }
    return [join $lines \n]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set groups {}

if {$mode eq "func" && $check eq "setup"} {
    set macros     [get_cells -filter "ref_name == $sram_master"]
    set clk_flops  [flops clk]
    set hclk_flops [flops hclk]
    set read_data  [get_pins -of_objects $macros -filter "name =~ dout1*"]
    set read_addr  [get_pins -of_objects $macros -filter "name =~ addr1*"]
    set window     {}
    foreach cell $clk_flops {
        if {[regexp {^u_addr\W(dw|row_base)_q\W} [get_full_name $cell]]} {
            lappend window $cell
        }
    }

    # Ports and crossing ends as the constraints name them. Output ports
    # are timed here from the reference pin's early clock arrival, with the
    # common clock path credited, and at sign-off from its late arrival, so
    # their slack reads low (by up to 0.37 ns on run 19).
    lappend groups "clk register to register"  [list [list -from $clk_flops -to $clk_flops]]
    lappend groups "SRAM read data to capture" [list [list -through $read_data]]
    lappend groups "bank address"              [list [list -from $window -to $read_addr]]
    lappend groups "sample inputs"             [list [list -from $sample_in]]
    lappend groups "sample outputs"            [list [list -to $sample_out]]
    lappend groups "hclk registers and AHB"    [list [list -from [concat $hclk_flops $ahb_in] -to [concat $hclk_flops $ahb_out]]]
    lappend groups "clk and hclk crossings"    [list [list -from [get_clocks hclk] -to $hclk_to_clk] \
                                                     [list -from [get_clocks clk] -to $clk_to_hclk]]
} else {
    lappend groups "$mode $check" {{}}
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set lines [list "$design $mode $check at $corner_name" "$layout with $spef"]
foreach {name selections} $groups {
    lappend lines "" [excerpt $name [worst_path $name $selections]]
}

file mkdir $out_dir
set report $out_dir/paths_${mode}_$corner.txt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "path report: $report"
