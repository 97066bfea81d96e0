# ===========================================================================
# eco_b.tcl: revision B patch on revision A's routed block
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] detail.tcl]

set start      [clock seconds]
set reva_dir   $::env(DTU_REVA_DIR)
set patch_tcl  $::env(DTU_ECO_PATCH)
set patch_pins $::env(DTU_ECO_POINTS)

# The SRAM views are revision A's own
set view_dir   $reva_dir/views
set sram_lef   $view_dir/$sram_master.lef
set sram_lib(slow) $view_dir/${sram_master}_slow.lib
set sram_lib(fast) $view_dir/${sram_master}_fast.lib

read_views
read_db $reva_dir/07_finish.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_padding_master -left 1 -right 1
set_dont_use sky130_fd_sc_hd__and2_0
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set summary $report_dir/eco_b.summary
file delete $summary

proc note {line} {
    global summary
    puts $line
    set out [open $summary a]
    puts $out $line
    close $out
}

# ---------------------------------------------------------------------------
# Changed paths
# ---------------------------------------------------------------------------

set changed_pins {}
set in [open $patch_pins]
foreach line [split [read $in] "\n"] {
    if {[string trim $line] ne ""} { lappend changed_pins [string trim $line] }
}
close $in

# Worst setup and hold slack over the changed endpoints, for each corner
proc changed_slack {stage} {
    global changed_pins corners
    set pins {}
    foreach point $changed_pins {
        lassign $point kind name
        set found [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {![llength $found]} { error "eco_b: changed $kind $name not found" }
        lappend pins $found
    }
    set result {}
    foreach corner $corners {
        foreach {delay label} {max setup min hold} {
            with_output_to_variable text \
                [list report_checks -to $pins -path_delay $delay -scene $corner -format end -digits 3 -group_path_count 1000]
            set worst ""
            set worst_pin ""
            foreach line [split $text "\n"] {
                if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set worst_pin $pin
                    }
                }
            }
            if {$worst eq ""} { error "eco_b: no $label path to the changed pins at $corner" }
            note [format "%-10s %-11s changed paths %-5s %8.3f at %s" $stage $corner $label $worst $worst_pin]
            dict set result $corner,$label $worst
        }
    }
    return $result
}

# Revision A's sign-off parasitics give the slack before the patch
foreach corner $corners {
    read_spef -corner $corner $reva_dir/06_eco_$corner.spef
}
changed_slack before

# ---------------------------------------------------------------------------
# Room around dtu_addr
# ---------------------------------------------------------------------------

set site_width  [[lindex [$block getRows] 0] getSite]
set site_area   [expr {[um [$site_width getWidth]] * [um [$site_width getHeight]]}]
set addr_cells  [insts_matching $addr_regexp]
set xs {}
set ys {}
foreach inst $addr_cells {
    lassign [$inst getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $addr_window_margin}] \
                 [expr {[tcl::mathfunc::min {*}$ys] - $addr_window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $addr_window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$ys] + $addr_window_margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1
set used_area 0.0
set fill_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isFiller] || [string match sky130_fd_sc_hd__fill_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[string match sky130_fd_sc_hd__decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } else {
        set used_area [expr {$used_area + $area}]
    }
}
set window_area [expr {($window_x1 - $window_x0) * ($window_y1 - $window_y0)}]
note [format "room       around dtu_addr (%.0f %.0f) - (%.0f %.0f): cells %.1f%%, decap %.1f%%, %d free sites (%.0f um2)" \
    $window_x0 $window_y0 $window_x1 $window_y1 [expr {100.0 * $used_area / $window_area}] \
    [expr {100.0 * $decap_area / $window_area}] [expr {round($fill_area / $site_area)}] $fill_area]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

set original_master [dict create]
set idle_before [dict create]

# Output nets of a cell that nothing reads
proc unread {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isSequential]} { return 0 }
    if {[$master getType] ne "CORE"} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return 1 }
    }
    return 0
}

foreach inst [$block getInsts] {
    dict set original_master [$inst getName] [[$inst getMaster] getName]
    if {[sweepable $inst] && [unread $inst]} {
        dict set idle_before [$inst getName] 1
    }
}

remove_fillers
global_route -start_incremental

source $patch_tcl

# Nets whose pins change
set touched [dict create]
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name old_net
    dict set touched [$old_net getName] 1
}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
        }
    }
}

# Cells that the patch left without loads, until none is left
set swept {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[dict exists $idle_before [$inst getName]]} continue
        if {[sweepable $inst] && [unread $inst]} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend swept "[$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set touched [$net getName] 1
        }
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
note "patch      [llength [insts_matching {^eco_}]] cells added, [llength $swept] swept"
foreach item $swept {
    note "swept      $item"
}

global_connect

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it drives, so
# that the patch sits beside the changed registers and the old nets keep
# their long-wire buffers. A cell that drives only new cells follows them,
# and one with no placed neighbour at all starts in dtu_addr. A cell of
# drive 4 or more starts beside its drivers instead and drives the long
# wire itself: at its sinks, the copied select gate of Dw left 1 mm of
# wire to weak gates of the model, and the patch took 145 repair cells.
set new_cells [insts_matching {^eco_}]
set addr_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set addr_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

proc neighbour_mean {inst direction} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {$direction eq "sinks" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            if {$direction eq "sinks" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            lassign [$owner getLocation] x y
            set sum_x [expr {$sum_x + [um $x]}]
            set sum_y [expr {$sum_y + [um $y]}]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set place {}
        if {[regexp {_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive >= 4} {
            set place [neighbour_mean $inst drivers]
        }
        if {$place eq {}} { set place [neighbour_mean $inst sinks] }
        if {$place eq {}} { set place [neighbour_mean $inst drivers] }
        if {$place eq {}} { set place [list $addr_x $addr_y] }
        $inst setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
        $inst setPlacementStatus PLACED
    }
}

# Repairs may add buffers but never resize or move a cell of revision A.
# Cells that a repair adds take the patch's prefix, so that the frozen
# check can name every added cell by one pattern.
proc protect_original {on} {
    global original_master block protected
    if {$on} {
        set protected {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $original_master $name] && ![string match eco_* $name] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend protected $inst
            }
        }
    } else {
        foreach inst $protected { $inst setDoNotTouch 0 }
    }
}

proc rename_added {} {
    global original_master block
    set index 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original_master $name] || [string match eco_* $name]} continue
        while {[$block findInst eco_repair_$index] ne "NULL"} { incr index }
        $inst rename eco_repair_$index
    }
}

proc legalize_new {} {
    global original_master block
    set locked {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $original_master $name] && [dict get $original_master $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr moved
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    return $moved
}

set placed [legalize_new]
note "placement  $placed new cells legalized around unchanged cells"

# Revision A has no slew or load miss, so the limit repair works on the
# patch's own nets only. Its buffers are legalized like the patch. The
# repairs use no buffer weaker than buf_4: the estimates read the long hops
# of the patch's repeaters short, and a buf_2 with 442 um of routed wire
# gave 0.77 ns of slew.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
release_test_ports
protect_original 1
repair_design -slew_margin 10 -cap_margin $cap_margin
protect_original 0
rename_added
hold_test_ports
note "placement  [legalize_new] new cells legalized after the limit repair"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    note [format "placed     %-8s %-28s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

proc destroy_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Nets of new and resized cells join those that the patch touched
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_master $name] && [dict get $original_master $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
note "route      [destroy_wires [dict keys $touched]] wires of [dict size $touched] touched nets destroyed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_b.rpt

proc route_and_fill {label} {
    global report_dir start
    set drc_count [route_detail eco_b]
    place_fill
    set antenna_count [check_antennas -report_file $report_dir/antenna_eco_b.rpt]
    note [format "%-10s %-11s drc %d  antenna %s  after %d s" $label all $drc_count $antenna_count \
        [expr {[clock seconds] - $start}]]
}

route_and_fill routed

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

save_stage 07_finish
read_routed_parasitics 07_finish
set after [changed_slack after]
timing_summary after $summary

# Only a real miss is repaired, with the margins of revision A's own ECO
# stage, and routed again: negative slack on a changed path, or a pin over
# its slew, load or fanout limit, of which revision A has none.
set setup_margin 0.10
set hold_margin  0.05
set repairs {}
foreach corner $corners {
    if {[dict get $after $corner,setup] < 0} { lappend repairs -setup }
    if {[dict get $after $corner,hold] < 0}  { lappend repairs -hold }
}
release_test_ports
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    lappend repairs -limits
}
hold_test_ports
set repairs [lsort -unique $repairs]
if {[llength $repairs]} {
    foreach inst [$block getInsts] {
        if {![dict exists $original_master [$inst getName]]} {
            dict set original_master [$inst getName] [[$inst getMaster] getName]
        }
    }
    remove_fillers
    global_route -start_incremental
    protect_original 1
    foreach kind $repairs {
        if {$kind eq "-limits"} {
            release_test_ports
            repair_design -slew_margin 10 -cap_margin $cap_margin
            hold_test_ports
        } elseif {$kind eq "-setup"} {
            repair_timing -setup -setup_margin $setup_margin
        } else {
            repair_timing -hold -hold_margin $hold_margin
        }
    }
    protect_original 0
    rename_added
    note "repair     [legalize_new] cells placed by [join $repairs { and }] repair"
    set repaired_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original_master $name] && [dict get $original_master $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend repaired_nets [$net getName] }
        }
    }
    note "repair     [destroy_wires [lsort -unique $repaired_nets]] wires destroyed"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_b_repair.rpt
    route_and_fill repaired
    save_stage 07_finish
    read_routed_parasitics 07_finish
    changed_slack repaired
    timing_summary repaired $summary
}
# A weak flop of revision A whose net gained loads of the patch can end
# over its slew limit after routing (u_addr.above_q, 0.55 ns), and the
# repair, which must not touch the flop, leaves it there. Such a net gets
# one buffer at its driver, which then drives that buffer alone.
proc slew_nets {} {
    global block
    release_test_ports
    with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
    hold_test_ports
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getNet] getName]
    }
    return [lsort -unique $nets]
}

for {set round 1} {$round <= 2} {incr round} {
    set isolated {}
    foreach name [slew_nets] {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match eco_* [$driver getName]] || [llength [$net getITerms]] < 3} continue
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -location [list [um $x] [um $y]] \
            -buffer_name eco_isolate -net_name eco_isolate_net
        lappend isolated $name
    }
    if {![llength $isolated]} break
    remove_fillers
    global_route -start_incremental
    rename_added
    legalize_new
    set touched {}
    foreach net [$block getNets] {
        if {[string match eco_isolate_net* [$net getName]]} { lappend touched [$net getName] }
    }
    note "repair     isolate $round, [llength $isolated] nets buffered at their drivers, [destroy_wires [lsort -unique [concat $isolated $touched]]] wires destroyed"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_b_repair.rpt
    route_and_fill isolated
    save_stage 07_finish
    read_routed_parasitics 07_finish
    changed_slack isolated
    timing_summary isolated $summary
}
clock_summary after $summary

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1}

write_def $flow_dir/final.def
write_verilog $flow_dir/${design}_final.v -remove_cells $physical_cells
write_verilog $flow_dir/${design}_final_power.v -include_pwr_gnd

set python    [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_gds  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds  $sram_dir/gds/$sram_master.gds

puts [exec $python scripts/merge_gds.py $flow_dir/final.def $flow_dir/final.gds \
    --lef $tech_lef --lef $cell_lef --lef $sram_lef \
    --gds $cell_gds --gds $sram_gds 2>@1]

scan_enable_summary eco_b $summary
puts "eco_b: done after [expr {[clock seconds] - $start}] s"
