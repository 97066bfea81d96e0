# ===========================================================================
# congestion_picture.tcl: picture of a placed trial's congestion
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set def   $::env(DTU_PICTURE_DEF)
set image [file normalize $::env(DTU_PICTURE_PNG)]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def

# The picture tool's own global route, with the route stage's layers and
# adjustments; the router's figures come from congestion.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {met1 0.30 met2 0.20 met3 0.05 met4 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set drawing {
    foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Instances/Std cells"} {
        catch {gui::set_display_controls $control visible false}
    }
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 1.0 IMAGE
}
gui::show [string map [list IMAGE $image] $drawing] false
if {![file exists $image]} {
    error "congestion: no image written to $image"
}
puts "congestion: $image"
