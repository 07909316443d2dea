# ============================================================================
# eco_electrical.tcl
# Slew and hold ECO on a routed block after the setup swaps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl
source $::env(SNN_SCRIPTS)/eco_nets.tcl
source $::env(SNN_SCRIPTS)/route_retry.tcl

# ECO_TAG names the stage in the log. ECO_SETUP_MARGIN (ps) is the swaps'
# slack margin, SNN_ECO_SLEW_MARGIN (percent) the data slew margin,
# SNN_CLOCK_SLEW_LIMIT (ps) the register clock pin slew limit and
# SNN_ECO_HOLD_MARGIN (ps) the hold margin.
set tag $::env(ECO_TAG)

eco_load 5_route.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow's stages bar these cells, but a session of its own must bar them
# itself. Without it, slew repair on the top made 41 wire buffers of hold
# cells, each over the slew limit.
set_dont_use $::env(DONT_USE_CELLS)

# Largest slew at a pin over both corners and edges (ps)
proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set before [net_signatures $block]

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
# The tree builder can leave a register on a branch net that also feeds
# leaf buffers, at the far end of a long wire. A register clock pin over
# SNN_CLOCK_SLEW_LIMIT (at SS, which covers sign-off's TT check) moves to
# the nearest leaf buffer on the same net, one buffer lower in the tree.
set clock_limit $::env(SNN_CLOCK_SLEW_LIMIT)
set moved 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set slew [pin_slew $pin]
    if {$slew <= $clock_limit} continue
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set nearest ""
    set best ""
    foreach other [$net getITerms] {
        set buffer [$other getInst]
        if {![$other isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    if {$nearest eq ""} {
        puts [format "$tag: %s at %.1f ps has no leaf buffer on its net" [get_full_name $pin] $slew]
        continue
    }
    set leaf [[$nearest findITerm Y] getNet]
    puts [format "$tag: %s at %.1f ps, from %s to %s (%.1f um away)" [get_full_name $pin] $slew \
        [$net getName] [$leaf getName] [expr {double($best) / $dbu}]]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
}
puts "$tag: $moved register clock pins moved"

# ----------------------------------------------------------------------------
# Slew and timing
# ----------------------------------------------------------------------------
# Data nets are buffered to SNN_ECO_SLEW_MARGIN percent below the Liberty
# limit of 320 ps. A 45-load net in the event FIFO read 328 ps at FF in
# sign-off, bound by its wire, where an SLVT driver gained 2 ps only. A moved
# register is clocked one buffer later. Setup is then mended by SLVT swaps
# and hold by buffers, and new cells are legalised with every other cell
# held. Nets whose connections changed have lost their parasitics here; they
# are timed on placement estimates where SNN_ECO_ESTIMATE_CHANGED is 1 (the
# top) and without wire otherwise (eco_load in eco_swaps.tcl). The route
# stage's fillers leave no room for a new cell, so they go first and are
# placed again after legalisation.
remove_fillers
set masters [dict create]
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
foreach inst [$block getInsts] { dict set masters [$inst getName] [footprint $inst] }
global_route -start_incremental
repair_design -slew_margin $::env(SNN_ECO_SLEW_MARGIN) -verbose
timing_summary electrical_moves
set setup_swaps [swap_failing_paths $::env(ECO_SETUP_MARGIN) $tag]
# Useful skew where ECO_USEFUL_SKEW is 1 (the top): delay cells of
# SNN_CLOCK_DELAY_CELL ahead of the clock pins of the registers that still
# miss setup (eco_skew.tcl), before hold is repaired.
if {[env_var_exists_and_non_empty ECO_USEFUL_SKEW] && $::env(ECO_USEFUL_SKEW)} {
    source $::env(SNN_SCRIPTS)/eco_skew.tcl
    useful_skew $tag $::env(ECO_SETUP_MARGIN) $::env(SNN_CLOCK_DELAY_CELL) $::env(SNN_CLOCK_DELAY_STEP) 5
    timing_summary electrical_skew
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(SNN_ECO_HOLD_MARGIN) -verbose
source $::env(SNN_SCRIPTS)/eco_port_hold.tcl
repair_port_hold $tag $::env(SNN_ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_R 23
# Cells whose footprint is unchanged (threshold-voltage swaps included) are
# held. New and resized cells are legalised with a site of padding on
# either side, so that they leave the held cells' pins room for access. (On
# the top the router stopped on pins without an access point, DRT-1231,
# with and without padding.)
set unchanged {}
set placed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst]} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    } else {
        # set_placement_padding -instances does this for each cell.
        dpl::set_padding_inst $inst 1 1
        incr placed
    }
}
puts "$tag: $placed new or resized cells legalised"
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
filler_placement $::env(FILL_CELLS)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rerouted [destroy_changed_wires $block $before]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] && ![[$inst getMaster] isFiller]} { incr added }
}
puts "$tag: $added cells added, wires of $rerouted nets destroyed"
global_route -end_incremental {*}[eco_grt_args]

# Where ECO_FULL_REROUTE is 1 (the top), every signal wire is destroyed and
# the block is routed afresh from a full global route, as top_reroute.tcl
# does: on the top, routes of the changed nets alone stopped on pins without
# an access point in every attempt, and a fresh route reached every pin.
if {[env_var_exists_and_non_empty ECO_FULL_REROUTE] && $::env(ECO_FULL_REROUTE) && ($rerouted || $added)} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "$tag: full reroute, wires of $rerouted nets destroyed"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS) \
        {*}[eco_grt_args]
}

if {$rerouted || $added} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
    foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                        VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                        DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
        if {[env_var_exists_and_non_empty $var]} { lappend route_args $flag $::env($var) }
    }
    # The router keeps the pin access points of the global route stage, so
    # pin access is computed again after the ECO's placement. (On the top
    # the router stopped on pins without an access point, DRT-1231, with and
    # without this.)
    set access_args {}
    foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[env_var_exists_and_non_empty $var]} { lappend access_args $flag $::env($var) }
    }
    log_cmd pin_access {*}$access_args
    route_retry $tag $route_args
} else {
    # Nothing was routed, so the route stage's report stands.
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_eco.rpt
}
if {![design_is_routed]} { error "$tag: design has unrouted nets" }

# Parasitics are those of before the ECO on unchanged nets, so these figures
# are a guide. The final stage extracts again.
timing_summary electrical_eco
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
