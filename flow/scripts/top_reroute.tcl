# ============================================================================
# top_reroute.tcl
# Fresh global and detailed route of the top after the views ECO
# ============================================================================
# The views ECO changes cells on the routed top and reroutes the nets it
# touched. On the freeze outline that reroute, started from a database full
# of routes, left 5,009 violations where the first route had left 90, and the
# routing ECO after it stopped on DRT-1231 (a pin without an access point).
# The router meets such pins only on databases that already hold routes. So
# this stage destroys every signal wire, the clock nets' too, and routes the
# repaired top as the first route did: pin access, a full global route with
# the flow's arguments (its layer adjustments are in the database), and a
# detailed route with the flow's arguments and iteration limit. Supply wires
# and vias are never touched.
#
# Inputs, from the environment:
#   REROUTE_IN_ODB   repaired database (5_2_route_views.odb in RESULTS_DIR)
# Results: 5_2_route_fresh.odb and its report 5_route_drc_fresh.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/route_retry.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl

set in_odb $::env(RESULTS_DIR)/5_2_route_views.odb
if {[env_var_exists_and_non_empty REROUTE_IN_ODB]} { set in_odb $::env(REROUTE_IN_ODB) }
log_cmd read_db $in_odb
set block [ord::get_db_block]

set destroyed 0
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
puts "reroute: wires of $destroyed of $nets signal nets destroyed"

set access_args {}
foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $var]} { lappend access_args $flag $::env($var) }
}
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt {*}$::env(GLOBAL_ROUTE_ARGS) \
    {*}[eco_grt_args]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_fresh.rpt -verbose 1]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                    DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[env_var_exists_and_non_empty $var]} { lappend route_args $flag $::env($var) }
}
route_retry reroute $route_args
if {[check_antennas]} {
    repair_antennas
    route_retry reroute $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/reroute_antennas.log
if {![design_is_routed]} { error "reroute: design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_2_route_fresh.odb
