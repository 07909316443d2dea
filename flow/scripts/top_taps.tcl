# ============================================================================
# top_taps.tcl
# Rows of the spine, taps and endcaps
# ============================================================================

source $::env(SNN_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Only the spine holds rows. Each row is cut back to the spine less the row
# halo of the cores beside it, and split around the keep-out. Rows within
# the edge margin of the south and north edges are dropped.
set halo   [round_up [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}] $site_width]
set row_x0 [expr {$spine_x0 + $halo}]
set row_x1 [expr {$spine_x1 - $halo}]
set keepout_row_x0 [expr {$keepout_x0 / $site_width * $site_width}]
set keepout_row_x1 [round_up $keepout_x1 $site_width]

proc add_row {block name site orient x0 x1 y site_width} {
    set count [expr {($x1 - $x0) / $site_width}]
    if {$count > 0} {
        odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $count $site_width
    }
}

set kept 0
set split 0
foreach row [$block getRows] {
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [[$row getBBox] yMin]
    odb::dbRow_destroy $row

    if {$y < $edge_margin || $y + $row_height > $die_height - $edge_margin} continue
    if {$y + $row_height > $keepout_y0 && $y < $keepout_y1} {
        add_row $block ${name}_west $site $orient $row_x0 $keepout_row_x0 $y $site_width
        add_row $block ${name}_east $site $orient $keepout_row_x1 $row_x1 $y $site_width
        incr split
    } else {
        add_row $block $name $site $orient $row_x0 $row_x1 $y $site_width
    }
    incr kept
}
puts "top_taps: $kept rows in the spine, $split of them split around the keep-out"

# ----------------------------------------------------------------------------
# Taps and endcaps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
