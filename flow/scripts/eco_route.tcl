# ============================================================================
# eco_route.tcl
# Router arguments and full reroute of the ECO stages
# ============================================================================

source $::env(SNN_SCRIPTS)/eco_swaps.tcl

# Arguments of detailed_route, with its violation report at drc_report
proc eco_route_args {drc_report} {
    set route_args [list -output_drc $drc_report -verbose 1]
    foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                        VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                        DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
        if {[env_var_exists_and_non_empty $var]} { lappend route_args $flag $::env($var) }
    }
    return $route_args
}

# Arguments of pin_access
proc eco_access_args {} {
    set access_args {}
    foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[env_var_exists_and_non_empty $var]} { lappend access_args $flag $::env($var) }
    }
    return $access_args
}

# Every signal wire destroyed and the block globally routed afresh, with
# the congestion report at congestion_report; returns the nets destroyed
proc eco_full_global_route {tag congestion_report} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "$tag: full reroute, wires of $destroyed nets destroyed"
    global_route -congestion_report_file $congestion_report {*}$::env(GLOBAL_ROUTE_ARGS) {*}[eco_grt_args]
    return $destroyed
}
