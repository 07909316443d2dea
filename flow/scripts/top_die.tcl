# ============================================================================
# top_die.tcl
# Die and core area of the top from the core abstract
# ============================================================================

source $::env(SNN_SCRIPTS)/top_geometry.tcl

# The cores reach the die edge, so the rows start out covering the whole
# die. Rows under the cores and their halos, in the channels, in the
# keep-out and along the south and north edges are removed before the taps.
set ::env(DIE_AREA)  [list 0 0 [microns $die_width] [microns $die_height]]
set ::env(CORE_AREA) $::env(DIE_AREA)

puts [format "top_die: die %s x %s um, spine %s um, channel %s um, core rows at %s um" \
    [microns $die_width] [microns $die_height] [microns $spine_width] [microns $channel] \
    [microns $row_pitch]]
