# ===========================================================================
# views.tcl: hand-off abstract, timing models, parasitics and SDC
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set view        [expr {[info exists ::env(DTU_VIEW)] ? $::env(DTU_VIEW) : "abstract"}]
set handoff_dir [expr {[info exists ::env(DTU_HANDOFF_DIR)] ? $::env(DTU_HANDOFF_DIR) : "build/views"}]
set work_dir    $handoff_dir/work
file mkdir $handoff_dir $work_dir

# ---------------------------------------------------------------------------
# Corners of the timing views
# ---------------------------------------------------------------------------

# The layout itself was closed at slow and fast only
set cell_lib(typical)      $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib(typical)      $view_dir/${sram_master}_typical.lib

set corner_name(slow)      ss_100C_1v60
set corner_name(typical)   tt_025C_1v80
set corner_name(fast)      ff_n40C_1v95

set rules_dir              $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules(slow)         $rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(typical)      $rules_dir/rules.openrcx.sky130A.nom.calibre
set rc_rules(fast)         $rules_dir/rules.openrcx.sky130A.min.calibre

set signoff_parasitics     [expr {[info exists ::env(DTU_SIGNOFF_DIR)] ? $::env(DTU_SIGNOFF_DIR) : "build/signoff/$design"}]/parasitics

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every routing layer in use is blocked over the whole block, so the top
# routes only to the pin shapes on the edges and to the met5 straps.
if {$view eq "abstract"} {
    open_stage 07_finish slow
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    puts "views: $handoff_dir/$design.lef"

# ---------------------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------------------

# Port budgets are resolved against the routed tree at the flow's corners,
# with the parasitics of the hand-off, and written flat.
} elseif {$view eq "modes"} {
    open_stage 07_finish
    set ::clock_tree_built 1
    read_modes
    foreach corner $corners {
        foreach name [scene_names] {
            if {$name eq $corner || $name eq "shift_$corner"} {
                read_spef -corner $name $handoff_dir/${design}_$corner.spef
            }
        }
    }

    foreach mode {func shift} {
        write_sdc -mode $mode -digits 4 $handoff_dir/${design}_$mode.sdc
        puts "views: $handoff_dir/${design}_$mode.sdc"
    }

# ---------------------------------------------------------------------------
# Parasitics and timing model of one corner and mode
# ---------------------------------------------------------------------------

# Only this corner is loaded. With more, every model takes the slow
# clock-to-output, which hides hold at the top. The functional session of a
# corner writes its parasitics, and the shift session reads them back.
} elseif {[regexp {^(?:(shift)_)?(slow|typical|fast)$} $view -> shift corner]} {
    set mode [expr {$shift eq "" ? "func" : "shift"}]
    open_stage 07_finish $corner

    set spef $handoff_dir/${design}_$corner.spef
    set signoff_spef $signoff_parasitics/$corner_name($corner).spef
    if {$mode eq "shift"} {
        puts "views: $spef read for the shift model"
    } elseif {[file exists $signoff_spef]} {
        file copy -force $signoff_spef $spef
        file mtime $spef [clock seconds]
        puts "views: $spef copied from sign-off ($signoff_spef)"
    } else {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $spef
        puts "views: $spef extracted with [file tail $rc_rules($corner)]"
    }
    read_spef $spef

    # The model counts a port's driving cell into every arc, so the mode's
    # SDC is read from a copy of the constraints without set_driving_cell.
    set model_sdc_dir $work_dir/constraints_${mode}_$corner
    file mkdir $model_sdc_dir
    foreach source [glob [file dirname $sdc($mode)]/*.sdc [file dirname $sdc($mode)]/*.tcl] {
        set in [open $source]
        set out [open $model_sdc_dir/[file tail $source] w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*set_driving_cell\M} $line]} continue
            puts $out $line
        }
        close $in
        close $out
    }
    set ::clock_tree_built 1
    read_sdc $model_sdc_dir/[file tail $sdc($mode)]

    set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
    write_timing_model -corner $corner -library_name $library $handoff_dir/$library.lib
    puts "views: $handoff_dir/$library.lib"

} else {
    error "views: unknown view $view"
}
