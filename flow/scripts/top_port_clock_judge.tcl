# ============================================================================
# top_port_clock_judge.tcl
# Closing figures with the port window counted as sign-off
# ============================================================================

# The closing judge's figures, except that port_registers_over counts the
# port registers outside SNN_PORT_SKEW_TOLERANCE (ps) of the mean arrival of
# every clk register at SS or FF (top_port_window.tcl).
source $::env(SNN_SCRIPTS)/top_closing_judge.tcl
source $::env(SNN_SCRIPTS)/top_port_window.tcl

set ::clock_tree_built 1
lassign [::clock_arrival::measure clk] clock pins means
set offsets [port_window_offsets [port_registers [ord::get_db_block]] $means]
lassign [port_window_summary judge_window $offsets $::env(SNN_PORT_SKEW_TOLERANCE)] over worst
dict set figures port_registers_over $over

set fh [open $::env(JUDGE_OUT) w]
dict for {name value} $figures {
    puts $fh "$name $value"
}
close $fh
puts "judge: port_registers_over $over against the mean register arrival"
