# ============================================================================
# core_macros.tcl
# Weight and membrane SRAM placement by lane
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------
# Macros are found by master, and each weight SRAM by the first number after
# "lane" in its name, so the RTL hierarchy may change without this script.
set lanes {}
set membrane {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
            error "core_macros: no lane index in $name"
        }
        dict lappend lanes $lane $name
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend membrane $name
    } elseif {[[$inst getMaster] isBlock]} {
        error "core_macros: unexpected macro $name ($master)"
    }
}

if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3}} {
    error "core_macros: weight SRAMs found for lanes [dict keys $lanes], expected 0 to 3"
}
dict for {lane names} $lanes {
    if {[llength $names] != 2} { error "core_macros: lane $lane has [llength $names] weight SRAMs" }
}
if {[llength $membrane] != 2} {
    error "core_macros: [llength $membrane] membrane SRAMs, expected 2"
}

# ----------------------------------------------------------------------------
# Weight SRAMs
# ----------------------------------------------------------------------------
# The west two thirds of the core hold four lane columns. Each column has
# one SRAM flush with the south edge and one flush with the north edge, so
# no short rows form, and the band between them carries the east-west wires.
# The SRAMs are mirrored so that their pins face the lane channel on their
# east, whose width is the column pitch less the SRAM width. At 177 um of
# core that is 29.4 - 16.7 = 12.7 um. A lane's multipliers and weight bank
# take about 500 um2, a quarter of the channel and the band beside it, which
# leaves room for the hold buffers that the SRAM inputs will need.
set weight_width  16.72
set weight_height 42.0
set grid 0.216
set column_pitch [expr {floor(($core_x1 - $core_x0) * 2.0 / 3.0 / 4.0 / $grid) * $grid}]
puts [format "core_macros: lane column pitch %.3f um, channel %.3f um" \
    $column_pitch [expr {$column_pitch - $weight_width}]]

dict for {lane names} $lanes {
    set x [expr {$core_x0 + $lane * $column_pitch}]
    set south [expr {$core_y0}]
    set north [expr {$core_y1 - $weight_height}]
    lassign [lsort $names] first second
    place_macro -macro_name $first  -location [list $x $south] -orientation MY
    place_macro -macro_name $second -location [list $x $north] -orientation MY
}

# ----------------------------------------------------------------------------
# Membrane SRAMs
# ----------------------------------------------------------------------------
# Both sit in the east third, one flush with each of the south and north
# edges, with their pins facing west to the lane adder and update logic.
# The 16 um strip east of them holds the port registers and stays wider
# than the 14 um below which rows beside a macro lose their taps.
set membrane_width 8.36
set membrane_height 33.6
set x [expr {floor(($core_x1 - 16.0 - $membrane_width) / $grid) * $grid}]
lassign [lsort $membrane] first second
place_macro -macro_name $first  -location [list $x $core_y0] -orientation R0
place_macro -macro_name $second -location [list $x [expr {$core_y1 - $membrane_height}]] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "core_macros: %-60s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
