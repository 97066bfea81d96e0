# ===========================================================================
# picture.tcl: layout picture of a stage
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set def   $::env(DTU_PICTURE_DEF)
set image [file normalize $::env(DTU_PICTURE_PNG)]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def

# Supply wires would hide the cells
set drawing {
    foreach control {"Nets/Power" "Nets/Ground"} {
        catch {gui::set_display_controls $control visible false}
    }
    save_image -resolution 1.0 IMAGE
}
gui::show [string map [list IMAGE $image] $drawing] false
if {![file exists $image]} {
    error "picture: no image written to $image"
}
puts "picture: $image"
