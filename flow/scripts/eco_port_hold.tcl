# ============================================================================
# eco_port_hold.tcl
# Hold at output ports, which repair_timing leaves alone
# ============================================================================

# repair_timing -hold inserts no buffer on the path to an output port, even
# where the port's minimum output delay leaves it short of hold. Each output port
# still under the hold margin gets a cell ahead of its port buffer, in
# rounds, as long as its setup slack keeps the margin and a cell's delay at
# SS. Returns the number of cells inserted.
#
# repair_port_hold tag margin cell step: margin (ps) for hold and setup,
# cell the delay cell, step its delay at SS (ps).
proc repair_port_hold {tag margin cell step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 1} {$round <= 4} {incr round} {
        set added 0
        # The ports first: an insertion leaves the path ends stale.
        set ports {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
                              -endpoint_path_count 1] {
            set name [get_full_name [get_property $path_end endpoint]]
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} { lappend ports $name }
        }
        set short [llength $ports]
        foreach name $ports {
            set bterm [$block findBTerm $name]
            set setup [find_timing_paths -path_delay max -to [get_ports $name] -group_path_count 1]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $margin + $step} continue
            # The port buffer drives the port's net alone.
            set driver ""
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
            lassign [$driver getLocation] x y
            incr inserted
            insert_buffer -buffer_cell $cell -load_pins [list [$driver getName]/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name port_hold_$inserted -net_name port_hold_net_$inserted
            incr added
        }
        puts "$tag: port hold round $round, $short output ports under $margin ps, $added cells"
        if {!$added} break
    }
    return $inserted
}
