# ============================================================================
# eco_hold_cells.tcl
# Hold cells that a routed block no longer needs
# ============================================================================

# Worst hold slack (ps) through a cell's output at a corner, and the cell's
# delay on that path; an empty list where no hold path passes
proc hold_room {name corner} {
    set path_ends [find_timing_paths -corner $corner -path_delay min -through [get_pins $name/Y]]
    if {![llength $path_ends]} { return {} }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set at_a ""
    set at_y ""
    foreach point [get_property $path_end points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set at_a [get_property $point arrival] }
        if {$pin eq "$name/Y"} { set at_y [get_property $point arrival] }
    }
    if {$at_a eq "" || $at_y eq ""} { error "hold path through $name/Y does not pass its pins" }
    return [list $slack [expr {$at_y - $at_a}]]
}

# The cell's loads go over to its input net, and the cell and its output
# net are deleted (remove_buffers refuses hold cells, RSZ-0097). A cell
# that drives a port stays, so that the port keeps its net. Returns the
# input net, or "" where the cell stayed.
proc remove_hold_cell {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} { return "" }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $in_net
}

# Hold cells (HB* cells, and buffers that hold repair named hold<n>) whose
# output misses setup by less than target (ps), worst first, are removed
# where their hold path at SS and FF keeps margin (ps) without the cell's
# own delay. Each joined net is estimated as placed, so that later choices
# see the earlier removals. Returns the number removed.
proc remove_needless_hold_cells {tag target margin} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match HB* [[$inst getMaster] getName]] && ![regexp {(^|/)hold[0-9]+$} $name]} continue
        if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} continue
        set slack [get_property [get_pins $name/Y] slack_max]
        if {$slack < $target} { lappend candidates [list $name $slack] }
    }
    set removed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate name setup
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set keep 0
        foreach corner {slow fast} {
            set room [hold_room $name $corner]
            if {[llength $room] && [lindex $room 0] - [lindex $room 1] < $margin} { set keep 1 }
        }
        if {$keep} continue
        set net [remove_hold_cell $inst]
        if {$net eq ""} continue
        estimate_nets [list $net]
        incr removed
    }
    puts "$tag: [llength $candidates] hold cells under $target ps of setup slack, $removed removed"
    return $removed
}
