# ===========================================================================
# power_sources.tcl: supply feed points for the sign-off configuration
# ===========================================================================

# Run from the project root on the routed DEF:
#   openroad -no_init -exit scripts/power_sources.tcl
# and paste what it prints under [power] in signoff/dtu.toml.

source flow/common.tcl
source flow/reports.tcl

set def [expr {[info exists ::env(DTU_POWER_DEF)] ? $::env(DTU_POWER_DEF) : "$flow_dir/final.def"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def

puts "# Both ends of every met5 strap, on the west and east core edges of $def"
foreach net {VDD VSS} {
    set points [lmap feed [strap_feeds $net] {
        lassign $feed name layer x y
        format {["%s", %.2f, %.2f]} $layer $x $y
    }]
    puts "sources.$net = \["
    foreach {west east} $points {
        puts "    $west, $east,"
    }
    puts "\]"
}
