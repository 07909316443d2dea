# ============================================================================
# eco_nets.tcl
# Nets whose wires an ECO must route again
# ============================================================================

# A net keeps its wires through an ECO only if its pins, their cells'
# footprints and the cells' positions are as before. A swap between the
# kit's threshold-voltage flavours (_L, _R, _SL) keeps the footprint and the
# pin shapes, so it leaves the wires as they are; a resized cell does not.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Destroys the wires of every net whose signature differs from the one
# taken before the ECO, and returns their count.
proc destroy_changed_wires {block before} {
    set destroyed 0
    dict for {name pins} [net_signatures $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
