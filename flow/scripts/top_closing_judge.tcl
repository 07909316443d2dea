# ============================================================================
# top_closing_judge.tcl
# Violation figures of a routed top
# ============================================================================

# Figures of one routed database on parasitics extracted from it, written
# one per line as "name value" to JUDGE_OUT for top_closing_choose.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/top_port_skew.tcl
source $::env(SNN_SCRIPTS)/top_port_window.tcl
source /opt/signoff/sdc.tcl

load_design $::env(JUDGE_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(JUDGE_SPEF)
}
timing_summary judge

set figures [dict create]
dict set figures setup_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
dict set figures hold_slow  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
dict set figures hold_fast  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
dict set figures setup_endpoints [sta::endpoint_violation_count max]
dict set figures hold_endpoints  [sta::endpoint_violation_count min]
dict set figures slew_pins       [sta::max_slew_violation_count]
dict set figures cap_pins        [sta::max_capacitance_violation_count]

# Register clock pins over the clock slew limit (ps), at either corner
set clock_pins 0
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(SNN_CLOCK_SLEW_LIMIT)} { incr clock_pins }
}
dict set figures clock_slew_pins $clock_pins

# Port registers outside SNN_PORT_SKEW_TOLERANCE (ps) of the mean arrival of
# every clk register at SS or FF, as sign-off counts them
set ::clock_tree_built 1
lassign [::clock_arrival::measure clk] clock pins means
set offsets [port_window_offsets [port_registers [ord::get_db_block]] $means]
dict set figures port_registers_over [lindex [port_window_summary judge $offsets $::env(SNN_PORT_SKEW_TOLERANCE)] 0]

# Router violations left in the report of the routing ECO
set count 0
set fh [open $::env(JUDGE_DRC) r]
while {[gets $fh line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
}
close $fh
dict set figures route_violations $count

set fh [open $::env(JUDGE_OUT) w]
dict for {name value} $figures {
    puts $fh "$name $value"
    puts "judge: $name $value"
}
close $fh
