# ============================================================================
# eco_place.tcl
# Legalisation and routing of an ECO's changes
# ============================================================================

# Placement estimates of nets changed through the database. The estimator
# takes a single net only once a resizer command has set it up, with the
# parasitics source set to placement.
proc estimate_nets {nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            est::estimate_parasitic_net [get_nets -of_objects $pin]
            break
        }
    }
}

# Footprint of an instance: its master without the threshold-voltage suffix
proc eco_footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}

# Instance name to footprint, taken before the ECO changes cells
proc eco_footprints {block} {
    set footprints [dict create]
    foreach inst [$block getInsts] { dict set footprints [$inst getName] [eco_footprint $inst] }
    return $footprints
}

# Cells whose footprint is unchanged are held. New and resized cells are
# legalised with a site of padding on either side, so that they leave the
# held cells' pins room for access, and the fillers are placed again.
# Returns the number of cells legalised.
proc eco_legalise {block footprints} {
    set unchanged {}
    set placed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {[dict exists $footprints $name] && [dict get $footprints $name] eq [eco_footprint $inst]} {
            lappend unchanged $inst
            $inst setPlacementStatus LOCKED
        } else {
            dpl::set_padding_inst $inst 1 1
            incr placed
        }
    }
    detailed_placement
    foreach inst $unchanged { $inst setPlacementStatus PLACED }
    filler_placement $::env(FILL_CELLS)
    return $placed
}

# Detailed route of the nets that lost their wires, after the incremental
# global route, with its violation report at drc_report. Where the route
# fails, the block is routed afresh from a full global route, as in the
# closing ECO.
proc eco_route_changed {tag drc_report} {
    set route_args  [eco_route_args $drc_report]
    set access_args [eco_access_args]
    log_cmd pin_access {*}$access_args
    if {[catch {route_retry $tag $route_args} message] || ![design_is_routed]} {
        puts "$tag: incremental route failed ($message)"
        eco_full_global_route $tag $::env(REPORTS_DIR)/congestion_$tag.rpt
        log_cmd pin_access {*}$access_args
        route_retry $tag $route_args
    }
    if {![design_is_routed]} { error "$tag: design has unrouted nets" }
}
