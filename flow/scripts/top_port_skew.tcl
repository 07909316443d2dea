# ============================================================================
# top_port_skew.tcl
# Port registers of the top and their clock arrivals
# ============================================================================

# Sign-off holds the registers on port paths within 5% of the period of
# their clock's mean arrival, the latest rising arrival at SS. They are the
# cells whose data, enable or scan pins an input port reaches, and those
# that reach an output port; the clock ports and scan_en, which sign-off's
# modes hold constant, start none.
proc port_registers {block} {
    set names [dict create]
    foreach port [get_ports -filter "direction==input"] {
        if {[get_full_name $port] in {clk aclk scan_en}} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            if {[get_property $pin lib_pin_name] ni {D SI ENA SE}} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![[$inst getMaster] isBlock]} { dict set names [$inst getName] 1 }
        }
    }
    foreach port [get_ports -filter "direction==output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![[$inst getMaster] isBlock]} { dict set names [$inst getName] 1 }
        }
    }
    return [lmap name [dict keys $names] { $block findInst $name }]
}

# Latest rising arrival (ps) of clk at SS at an instance's pin, or "" where
# clk does not reach it
proc clk_arrival {inst pin} {
    set found ""
    set vertices [[get_pins [$inst getName]/$pin] vertices]
    dict for {key time} [::clock_arrival::edges [lindex $vertices 0] rise max] {
        lassign $key clock corner edge
        if {$clock ne "clk" || $corner ne "slow" || $edge ne "rise"} continue
        set time [expr {$time * 1e12}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    return $found
}

# Port register skew at SS: mean, worst offset and count over tolerance
proc port_skew_summary {label registers tolerance} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst $registers {
        set arrival [clk_arrival $inst CLK]
        if {$arrival ne ""} { dict set arrivals [$inst getName] $arrival }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set over 0
    dict for {name arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $tolerance} { incr over }
    }
    puts [format "%s: port registers of clk %d, mean %.1f ps at SS, worst offset %+.1f ps, %d over %.0f ps" \
        $label [dict size $arrivals] $mean $worst $over $tolerance]
    return [list $arrivals $mean $over $worst]
}
