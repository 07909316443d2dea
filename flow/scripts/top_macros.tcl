# ============================================================================
# top_macros.tcl
# Core placement, channel blockages and the keep-out
# ============================================================================

source $::env(SNN_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
set cores [get_cells u_core_*]
if {[llength $cores] != 8} {
    error "top_macros: [llength $cores] instances match u_core_*, expected 8"
}

foreach cell $cores {
    set name [get_full_name $cell]
    if {![regexp {^u_core_([0-7])$} $name -> index]} {
        error "top_macros: unexpected core instance $name"
    }
    lassign [dict get $core_sites $index] x y orient
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient

    set inst [$block findInst $name]
    lassign [$inst getLocation] placed_x placed_y
    if {$placed_x != $x || $placed_y != $y} {
        error "top_macros: $name moved to [microns $placed_x] [microns $placed_y]"
    }
    $inst setPlacementStatus FIRM
    puts [format "top_macros: %-9s %-3s %9s %9s" $name $orient [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The channels between rows of cores hold no cells.
for {set row 1} {$row < 4} {incr row} {
    set y0 [expr {(3 - $row) * $row_pitch + $core_height}]
    set y1 [expr {$y0 + $channel}]
    foreach {x0 x1} [list 0 $spine_x0 $spine_x1 $die_width] {
        create_blockage -region [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# No cell and no signal wire below M8 may enter the keep-out.
set region [list [microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]]
create_blockage -region $region
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}
puts "top_macros: keep-out at $region"
