# ===========================================================================
# macro_views.tcl: run-time SRAM LEF for the layout
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
file mkdir $view_dir

# LEF with antenna gate area on every input pin
set in [open $sram_dir/lef/$sram_master.lef]
set out [open $sram_lef.tmp w]
while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        puts $out "      ANTENNAGATEAREA $sram_antenna_gate_area ;"
    }
}
close $in
close $out
file rename -force $sram_lef.tmp $sram_lef

puts "macro views: $sram_lef"
