# ============================================================================
# top_hold_recovery.tcl
# Removal of hold cells that a routed top no longer needs
# ============================================================================

# The ECOs before this stage repair hold on nets whose connections they
# have just changed, which are timed without wire, so they put hold cells
# where the routed and extracted top has hold room, and some of those cells
# sit on paths that miss setup. This stage reads RECOVERY_ODB with
# parasitics extracted from it (RECOVERY_SPEF), takes the hold cells
# (HB* cells, and buffers that hold repair named hold<n>) whose output
# misses setup by less than RECOVERY_SETUP_TARGET (ps), worst first, and
# removes each one whose hold path at SS and at FF keeps at least
# RECOVERY_HOLD_MARGIN (ps) once the cell's own delay on that path is taken
# away. The nets that a removal joins are timed on their pins alone, since
# estimate_parasitics ahead of read_spef does not set the parasitics source
# for later changes, so later choices see the earlier removals only in
# part. The joined nets are routed again, incrementally, or from a full
# global route where that fails. The stage is not part of the build.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/eco_nets.tcl
source $::env(SNN_SCRIPTS)/route_retry.tcl
source $::env(SNN_SCRIPTS)/eco_route.tcl
source /opt/signoff/sdc.tcl

set tag $::env(ECO_TAG)
set target $::env(RECOVERY_SETUP_TARGET)
set margin $::env(RECOVERY_HOLD_MARGIN)

load_design $::env(RECOVERY_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RECOVERY_SPEF)
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
timing_summary recovery_start

# Hold cells on paths that miss setup, worst setup slack first
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && ![regexp {(^|/)hold[0-9]+$} $name]} continue
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} continue
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack < $target} { lappend candidates [list $name $slack] }
}
set candidates [lsort -real -index 1 $candidates]
puts "$tag: [llength $candidates] hold cells on paths under $target ps of setup slack"

# Worst hold slack (ps) through the cell's output at a corner, and the
# cell's delay on that path; an empty list where no hold path passes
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
# net are deleted. (remove_buffers refused every one of them, RSZ-0097.) A
# cell that drives a port stays, so that the port keeps its net. Returns 1
# where the cell was removed.
proc remove_hold_cell {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} { return 0 }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return 1
}

set before [net_signatures $block]
remove_fillers
global_route -start_incremental
set removed 0
foreach candidate $candidates {
    lassign $candidate name setup
    if {[$block findInst $name] eq "NULL"} continue
    set keep 0
    set notes {}
    foreach corner {slow fast} {
        set room [hold_room $name $corner]
        if {![llength $room]} {
            lappend notes "$corner no hold path"
            continue
        }
        lassign $room slack delay
        lappend notes [format "%s hold %.1f delay %.1f" $corner $slack $delay]
        if {$slack - $delay < $margin} { set keep 1 }
    }
    if {$keep} continue
    if {![remove_hold_cell [$block findInst $name]]} {
        puts "$tag: $name drives a port, kept"
        continue
    }
    incr removed
    puts [format "%s: %s removed, setup %.1f ps, %s" $tag $name $setup [join $notes ", "]]
}
puts "$tag: $removed hold cells removed"
sta::delays_invalid
timing_summary recovery_removed

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
# No cell is added or moved, so fillers close the gaps and only the joined
# nets lose their wires.
filler_placement $::env(FILL_CELLS)
set changed [destroy_changed_wires $block $before]
global_route -end_incremental
puts "$tag: $changed nets changed"

set route_args [eco_route_args $::env(REPORTS_DIR)/5_route_drc_recovery.rpt]
set access_args [eco_access_args]
if {$changed} {
    log_cmd pin_access {*}$access_args
    if {[catch {route_retry $tag $route_args} message] || ![design_is_routed]} {
        # As in the closing ECO: routed afresh from a full global route
        puts "$tag: incremental route failed ($message)"
        eco_full_global_route $tag $::env(REPORTS_DIR)/congestion_recovery.rpt
        log_cmd pin_access {*}$access_args
        route_retry $tag $route_args
    }
} else {
    file copy -force $::env(RECOVERY_DRC) $::env(REPORTS_DIR)/5_route_drc_recovery.rpt
}
if {![design_is_routed]} { error "$tag: design has unrouted nets" }

timing_summary recovery_routed
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
