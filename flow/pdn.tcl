# ===========================================================================
# pdn.tcl: power grid of dtu
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 01_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern "^$macro_pg(power)$"
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern "^$macro_pg(ground)$"
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Met4 is cut over the macros, so the same pitch puts stripes into every
# column channel.  Met5 runs over everything and ends on the die edge,
# where the chip feeds it from west and east.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM rings
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Straps over the write strips
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macro_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set macro_y [lsort -integer $macro_y]
set strips [list \
    south [list [$core yMin] [lindex $macro_y 0]] \
    north [list [lindex $macro_y end] [$core yMax]]]

foreach {strip span} $strips {
    lassign $span low high
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                if {[$box yMin] >= $low && [$box yMax] <= $high} {
                    lappend straps [format "%s %.2f" $net_name [um [$box yMin]]]
                }
            }
        }
    }
    if {$straps eq {}} {
        error "no met5 strap over the $strip write strip"
    }
    puts "pdn: $strip strip under [lsort -unique $straps]"
}

save_stage 02_pdn
