# ============================================================================
# core_image.tcl
# Picture of a snn_core stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_STAGE).odb $::env(IMAGE_STAGE).sdc

# Offscreen GUI: whole core, power nets hidden, placement density shown
# for a placed stage and wires alone for a routed one
set image [file join $::env(REPORTS_DIR) $::env(IMAGE_STAGE).png]
set density [expr {[env_var_equals IMAGE_ROUTED 1] ? "false" : "true"}]
gui::show {
    gui::fit
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible $density
    gui::set_heatmap Placement ShowLegend 1
    save_image -width 1200 $image
} false

if {![file exists $image]} { error "core_image: $image was not written" }
puts "core_image: $image"
