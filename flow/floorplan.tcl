# ===========================================================================
# floorplan.tcl: outline, macros, pins, taps and regions of dtu
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $netlist
link_design $design
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------------

# Each flop is rebuilt as its scan twin under the same name, with SCE on
# the scan enable.  SCD stays open until the chains are stitched.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set is_flop 0
    foreach pattern $flop_masters {
        if {[string match $pattern $master_name]} { set is_flop 1 }
    }
    if {!$is_flop} continue

    regsub {^sky130_fd_sc_hd__} $master_name sky130_fd_sc_hd__$scan_prefix twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    $inst rename ${name}__functional
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan twins"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
if {[llength $macros] != 2 * $column_count} {
    error "expected [expr {2 * $column_count}] $sram_master instances, found [llength $macros]"
}
set sram [$db findMaster $sram_master]
set macro_width  [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]

foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set tap_cell   [$db findMaster $tap_master]
set tap_share  [expr {[um [$tap_cell getWidth]] * [um [$tap_cell getHeight]] / (2.0 * $tap_distance * $row_height)}]

# The outline is sized from the scan netlist's area at RTL freeze, so that
# a later change moves the utilization and not the outline
set cell_area   [cell_area [$block getInsts]]
set sizing_area $frozen_cell_area

# The blocked part (macros, strips and column channels) is exactly the
# macro columns' width times the macro rows' height.  The rest of the core,
# central channel and east region, takes the cells.  Every row there ends
# in two endcaps and two taps, which a second pass adds.
set blocked_width  [expr {$west_channel + $column_count * $macro_width + ($column_count - 1) * $column_channel}]
set blocked_height [expr {2 * $write_strip + 2 * $macro_height}]
set endcap_cell    [$db findMaster $endcap_master]
set row_end_area   [expr {2 * ([um [$endcap_cell getWidth]] + [um [$tap_cell getWidth]]) * $row_height}]
set row_end_total  0.0
foreach pass {1 2} {
    set free_area      [expr {($sizing_area + $row_end_total) / ($target_util - $tap_share)}]
    set core_height    [expr {sqrt(($free_area + $blocked_width * $blocked_height) / $aspect)}]
    set row_end_total  [expr {$core_height / $row_height * $row_end_area}]
}
set core_width     [expr {$aspect * $core_height}]
set channel_height [expr {$core_height - $blocked_height}]
set east_width     [expr {$core_width - $blocked_width}]

set derivation [list \
    [format "%-30s %10.0f um2" "standard cells at freeze" $sizing_area] \
    [format "%-30s %10.0f um2" "standard cells, scan netlist" $cell_area] \
    [format "%-30s %10.4f" "tap share of free rows" $tap_share] \
    [format "%-30s %10.0f um2" "row ends, endcaps and taps" $row_end_total] \
    [format "%-30s %10.0f um2  = (cells + row ends) / (%.2f - tap share)" "area that takes cells" $free_area $target_util] \
    [format "%-30s %10.2f x %.2f um" "blocked columns" $blocked_width $blocked_height] \
    [format "%-30s %10.2f um   = sqrt((free + blocked) / %.1f)" "core height" $core_height $aspect] \
    [format "%-30s %10.2f um" "core width" $core_width] \
    [format "%-30s %10.2f um" "central channel" $channel_height] \
    [format "%-30s %10.2f um" "east region" $east_width]]

# Snap: columns to sites, macro rows to the gcell rule, height to rows.
# The die margin is picked so that the south strip stays near its width,
# and the east region then takes up what snapping added elsewhere.
set track_step [um [[[$db getTech] findLayer met1] getPitch]]
# The rows start on a multiple of their height from the die's origin, so
# a core edge between two such lines loses part of the south strip
if {[info exists core_on_rows] && $core_on_rows} {
    set track_step $row_height
}
set core_x0 [snap_up $die_margin $site_width]
set core_y0 [snap_up $die_margin $track_step]
set best_strip {}
for {set y $core_y0} {$y < $core_y0 + $gcell_pitch} {set y [expr {$y + $track_step}]} {
    set top [expr {[snap_up [expr {$y + $write_strip + $macro_height - $gcell_overlap}] $gcell_pitch] + $gcell_overlap}]
    set strip [expr {$top - $macro_height - $y}]
    if {$best_strip eq {} || $strip < $best_strip - 1e-6} {
        set best_strip $strip
        set best_y $y
    }
}
set core_y0 $best_y

set column_x {}
set x [expr {$core_x0 + $west_channel}]
for {set column 0} {$column < $column_count} {incr column} {
    set x [expr {$core_x0 + [snap_up [expr {$x - $core_x0}] $site_width]}]
    lappend column_x $x
    set x [expr {$x + $macro_width + $column_channel}]
}
set columns_end [expr {[lindex $column_x end] + $macro_width}]

set south_y      [expr {$core_y0 + $best_strip}]
set south_top    [expr {$south_y + $macro_height}]
set north_y      [expr {[snap_up [expr {$south_top + $channel_height - ($gcell_pitch - $gcell_overlap)}] $gcell_pitch] + $gcell_pitch - $gcell_overlap}]
set north_top    [expr {$north_y + $macro_height}]
set core_y1      [expr {$core_y0 + [snap_up [expr {$north_top + $write_strip - $core_y0}] $row_height]}]
set core_height  [expr {$core_y1 - $core_y0}]
set channel_final [expr {$north_y - $south_top}]
set east_final   [expr {($free_area - ($columns_end - $core_x0) * $channel_final) / $core_height}]
set core_x1      [expr {$columns_end + [snap_up $east_final $site_width]}]
set die_x1       [expr {$core_x1 + $core_x0}]
set die_y1       [expr {$core_y1 + $core_y0}]

set free_final [expr {($columns_end - $core_x0) * $channel_final + ($core_x1 - $columns_end) * $core_height}]
lappend derivation \
    [format "%-30s %10.2f x %.2f um at (%.2f, %.2f)" "core, snapped" [expr {$core_x1 - $core_x0}] $core_height $core_x0 $core_y0] \
    [format "%-30s %10.2f / %.2f um" "south / north strip" [expr {$south_y - $core_y0}] [expr {$core_y1 - $north_top}]] \
    [format "%-30s %10.2f um" "central channel, snapped" $channel_final] \
    [format "%-30s %10.2f um   = (free - columns x channel) / height" "east region, snapped" [expr {$core_x1 - $columns_end}]] \
    [format "%-30s %10.0f um2" "area that takes cells" $free_final] \
    [format "%-30s %10.1f %%" "expected utilization" [expr {100.0 * ($cell_area + $row_end_total) / $free_final + 100.0 * $tap_share}]] \
    [format "%-30s %10.0f um2, %.2f x %.2f um, aspect %.2f" "die" [expr {$die_x1 * $die_y1}] $die_x1 $die_y1 [expr {$die_x1 / $die_y1}]]

set report [open $report_dir/floorplan.rpt w]
puts $report "Outline of $design"
foreach line $derivation {
    puts $line
    puts $report $line
}
close $report

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# A bank pair fills a column, and a bank of one macro takes the column and
# row that macro_slot gives it
proc macro_place {name} {
    global macro_bank_regexp macro_row_regexp macro_slot
    if {![regexp $macro_bank_regexp $name -> bank]} {
        error "cannot tell the bank of $name"
    }
    if {$macro_row_regexp ne {} && [regexp $macro_row_regexp $name -> row]} {
        return [list $bank $row $bank]
    }
    if {[info exists macro_slot($bank)]} {
        return [list $bank {*}$macro_slot($bank)]
    }
    error "cannot tell the row of $name"
}

foreach inst $macros {
    set name [$inst getName]
    lassign [macro_place $name] bank row column
    set x [lindex $column_x $column]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $macro_orient($row,$column) -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s %-5s column %d  (%.3f, %.3f) %s" $name $row $column $x $y $macro_orient($row,$column)]
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

# Strips and column channels keep only repeaters of the write path
set blocked_boxes [list \
    [list $core_x0 $core_y0 $columns_end $south_y] \
    [list $core_x0 $north_top $columns_end $core_y1]]
set left $core_x0
foreach x $column_x {
    lappend blocked_boxes [list $left $core_y0 $x $south_top] [list $left $north_y $x $core_y1]
    set left [expr {$x + $macro_width}]
}
foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $endcap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_range(sample) [format "%.2f-%.2f" $south_top $north_y]
set pin_range(output) *
set pin_range(ahb)    [format "%.2f-%.2f" $columns_end $core_x1]
set pin_range(centre) [format "%.2f-%.2f" [expr {[lindex $column_x $centre_column] + $macro_width}] \
    [lindex $column_x [expr {$centre_column + 1}]]]

foreach group {sample output ahb centre} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $pin_group($group) {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    set_io_pin_constraint -pin_names $names -region $pin_edge($group):$pin_range($group)
    puts "pins: [llength $names] of $group on $pin_edge($group):$pin_range($group)"
}
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# A region is a fence: its box spans x0 to x1, holds its members at the
# region density, lies on whole rows and is centred on y_middle
proc add_region {name members x0 x1 y_middle} {
    global region_density row_height core_y0
    set block [ord::get_db_block]
    set rows [expr {max(2, int(ceil([cell_area $members] / $region_density / ($x1 - $x0) / $row_height)))}]
    set y0 [expr {$core_y0 + round(($y_middle - $rows * $row_height / 2.0 - $core_y0) / $row_height) * $row_height}]
    set y1 [expr {$y0 + $rows * $row_height}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "region %-10s %4d cells %8.0f um2 in (%.1f %.1f) - (%.1f %.1f)" \
        $name [llength $members] [cell_area $members] $x0 $y0 $x1 $y1]
}

set channel_middle [expr {($south_top + $north_y) / 2.0}]

# Capture registers under the dout1 pins of their bank. A bank of one
# macro keeps to its row's half of the channel.
set banks {}
foreach inst $macros {
    lappend banks [lindex [macro_place [$inst getName]] 0]
}
foreach bank [lsort -integer -unique $banks] {
    set members {}
    foreach inst [insts_matching [format $capture_regexp $bank]] {
        if {![[$inst getMaster] isBlock]} { lappend members $inst }
    }
    set pin_x {}
    set rows {}
    foreach inst $macros {
        lassign [macro_place [$inst getName]] macro_bank row
        if {$macro_bank != $bank} continue
        lappend rows $row
        foreach iterm [$inst getITerms] {
            if {[string match dout1* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                lappend pin_x [um [$box xMin]] [um [$box xMax]]
            }
        }
    }
    set pin_x [lsort -real $pin_x]
    set y_middle $channel_middle
    if {[llength $rows] == 1} {
        set y_middle [expr {$channel_middle + ($rows eq "south" ? -1 : 1) * $channel_final / 4.0}]
    }
    add_region capture_$bank $members [lindex $pin_x 0] [lindex $pin_x end] $y_middle
}

# Read addressing and the SRAM clock gate over the channel between the
# centre columns, so that Dw reaches every addr1 port alike
set members {}
foreach pattern $centre_regexps { lappend members {*}[insts_matching $pattern] }
set centre_x [expr {([lindex $column_x $centre_column] + $macro_width + [lindex $column_x [expr {$centre_column + 1}]]) / 2.0}]
add_region centre [lsort -unique $members] \
    [expr {$centre_x - $centre_region_width / 2.0}] [expr {$centre_x + $centre_region_width / 2.0}] $channel_middle

# Registers that must stay at the west end of the central channel, beside
# the sample pins, where placement would pull them toward their far loads
if {[llength $write_region_regexps]} {
    set members {}
    foreach pattern $write_region_regexps { lappend members {*}[insts_matching $pattern] }
    add_region write [lsort -unique $members] $core_x0 [expr {$core_x0 + $write_region_width}] $channel_middle
}

# Time base beside the channel that carries the sample inputs
if {[llength $timebase_region_regexps]} {
    set members {}
    foreach pattern $timebase_region_regexps { lappend members {*}[insts_matching $pattern] }
    add_region timebase [lsort -unique $members] [expr {$core_x1 - $timebase_region_width}] $core_x1 $channel_middle
}

save_stage 01_floorplan
