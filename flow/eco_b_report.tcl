# ===========================================================================
# eco_b_report.tcl: summary lines and changed-path slack of revision B
# ===========================================================================

set summary $report_dir/eco_b.summary

proc note {line} {
    global summary
    puts $line
    set out [open $summary a]
    puts $out $line
    close $out
}

# Changed points, as the patch finder lists them from synthesis
set changed_points {}
set in [open $patch_pins]
foreach line [split [read $in] "\n"] {
    if {[string trim $line] ne ""} { lappend changed_points [string trim $line] }
}
close $in

proc changed_slack {stage} {
    global changed_points corners
    set pins {}
    foreach point $changed_points {
        lassign $point kind name
        set found [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {![llength $found]} { error "eco_b: changed $kind $name not found" }
        lappend pins $found
    }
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
        }
    }
}
