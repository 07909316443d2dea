# ============================================================================
# top_image.tcl
# Pictures of the placed snn_array
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(SNN_SCRIPTS)/top_geometry.tcl

# The GUI runs offscreen for the pictures only. The whole die is shown with
# its power grid, and with the placement density, since single cells are
# too small to draw at that scale. A close view shows the cells of the
# spine's south end up to the keep-out.
set ::top_image_grid  [file join $::env(REPORTS_DIR) 3_place_grid.png]
set ::top_image_whole [file join $::env(REPORTS_DIR) 3_place.png]
set ::top_image_south [file join $::env(REPORTS_DIR) 3_place_south.png]
set ::top_image_area  [list [microns [expr {$spine_x0 - 10 * $dbu}]] 0 \
    [microns [expr {$spine_x1 + 10 * $dbu}]] [microns [expr {$keepout_y1 + 10 * $dbu}]]]

gui::show {
    gui::fit
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -width 1600 $::top_image_grid
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    save_image -width 1600 $::top_image_whole
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    save_image -area $::top_image_area -width 1200 $::top_image_south
} false

foreach image [list $::top_image_grid $::top_image_whole $::top_image_south] {
    if {![file exists $image]} { error "top_image: $image was not written" }
    puts "top_image: $image"
}
