# ============================================================================
# top_port_window.tcl
# Port register clocks against the mean register arrival
# ============================================================================

# Sign-off holds each register on a port path within 5% of the period of
# the mean arrival of its clock at every corner. The mean is taken over
# every register of the clock outside the macros, and each arrival is
# midway between the early and the late latency, as the port budgets
# (at_mean_arrival) count them. top_port_skew.tcl, which the tree and the
# closing stages use, measures against the port registers' own mean at SS.

# Offsets (ps) of the clk arrival at each register from the mean, as a dict
# of instance name to {corner offset ...}. Registers that clk does not
# reach are left out. means is the third element of clock_arrival::measure.
proc port_window_offsets {registers means} {
    # The path iterators read arrivals as they stand, so timing is brought
    # up to date first.
    sta::worst_slack_cmd max
    set offsets [dict create]
    foreach inst $registers {
        set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set arrivals [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrivals clk]} continue
        dict for {corner time} [dict get $arrivals clk] {
            dict set offsets [$inst getName] $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}

# Count of registers over window (ps) at any corner and the worst offset
proc port_window_summary {label offsets window} {
    set over 0
    set worst 0.0
    set where ""
    dict for {name corners} $offsets {
        set outside 0
        dict for {corner offset} $corners {
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set where "$name at $corner"
            }
            if {abs($offset) > $window} { set outside 1 }
        }
        incr over $outside
    }
    puts [format "%s: %d port registers of clk, worst offset %+.1f ps (%s), %d over %.2f ps" \
        $label [dict size $offsets] $worst $where $over $window]
    return [list $over $worst]
}
