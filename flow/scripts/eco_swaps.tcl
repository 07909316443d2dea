# ============================================================================
# eco_swaps.tcl
# SLVT swaps on failing setup paths of a routed block
# ============================================================================

# A routed block as an ECO times it: the database, the route stage's
# constraints with propagated clocks, and the parasitics that eco_extract.tcl
# wrote in a session of its own, read for each corner as in final_timing.tcl.
# A net whose connections a repair changes after read_spef is timed on its
# pins alone, without wire, unless the parasitics source is set after the
# read. Where SNN_ECO_ESTIMATE_CHANGED is 1 (the top), it is set to
# placement, so that such nets are timed on their placement estimates and
# every other net keeps its extracted parasitics. The core's ECO leaves it
# unset, so that the core keeps the layout it was signed off on.
proc eco_load {odb} {
    load_design $odb 5_route.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
    }
    if {[env_var_equals SNN_ECO_ESTIMATE_CHANGED 1]} {
        est::set_parasitics_src placement
    }
}

# Arguments that give every global route of an ECO resistance-aware layer
# assignment where ENABLE_RESISTANCE_AWARE is 1 (the top, as in its global
# route stage). Without it the router widens a clock net's layer range
# downwards where an edge on the clock layers is full, and clock branch
# nets then run below the clock layers.
proc eco_grt_args {} {
    return [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? {-resistance_aware} : {}}]
}

# SLVT cells have the same footprint and pin shapes as their LVT and RVT
# twins, so a swap leaves every wire as routed. repair_timing's own
# threshold-voltage move crashed on the core (VTSwapSpeedMove, segmentation
# fault), so the swap is made directly.
proc slvt_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} { return "" }
    set faster [[ord::get_db] findMaster ${stem}SL]
    return [expr {$faster eq "NULL" ? "" : $faster}]
}

# Cells of the paths under margin (ps) move to SLVT, in rounds. Returns a
# dict of instance name to new master name.
proc swap_failing_paths {margin tag} {
    set swapped [dict create]
    for {set round 1} {$round <= 10} {incr round} {
        set path_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} break
        set moved 0
        foreach path_end $path_ends {
            foreach point [get_property $path_end points] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                set faster [slvt_master [$inst getMaster]]
                if {$faster eq ""} continue
                $inst swapMaster $faster
                dict set swapped [$inst getName] [$faster getName]
                incr moved
            }
        }
        puts "$tag: round $round, [llength $path_ends] endpoints under $margin ps, $moved cells to SLVT"
        if {!$moved} break
    }
    puts "$tag: [dict size $swapped] cells moved to SLVT"
    return $swapped
}
