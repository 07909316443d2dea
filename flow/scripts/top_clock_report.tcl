# ============================================================================
# top_clock_report.tcl
# Clock pin slew and hold buffers by cause
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to SNN_CLOCK_SLEW_LIMIT at TT only.
# SS is slower, so the same limit at SS covers TT.
proc clock_slew_summary {tag} {
    set limit $::env(SNN_CLOCK_SLEW_LIMIT)
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max_rise]
        incr count
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: clock slew at SS %.1f ps worst (%s), %d of %d register clock pins over %.0f ps" \
        $tag $worst $worst_pin $over $count $limit]
}

# ----------------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------------
# Each hold buffer counts for the worst hold path from it: scan shift,
# the cores' ports, the ports of the top, the aclk crossing, or, between
# the top's own registers, skew where the capture clock arrives more than
# SNN_CLOCK_TOLERANCE later at FF, and a short path otherwise.
proc hold_cause {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} { return "output ports" }
    if {[lindex [split [get_full_name $end] /] end] eq "SI"} { return "scan shift" }
    if {[get_property $start is_port]} { return "input ports" }
    set start_cell [get_cells -of_objects $start]
    set end_cell [get_cells -of_objects $end]
    if {[[[sta::sta_to_db_inst $end_cell] getMaster] isBlock]} { return "top to core" }
    if {[[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} { return "core to top" }
    if {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]} {
        return "aclk and clk"
    }
    set clock [get_full_name [get_property $path endpoint_clock]]
    set launch [dict get [clock_arrivals [get_full_name $start_cell]/CLK] $clock fast]
    set capture [dict get [clock_arrivals [get_full_name $end_cell]/CLK] $clock fast]
    if {$capture - $launch > $::env(SNN_CLOCK_TOLERANCE)} { return "skew" }
    return "short path"
}

# Cause and slack of the worst hold path to an endpoint
proc hold_end {pin} {
    if {![info exists ::hold_ends($pin)]} {
        set path [find_timing_paths -path_delay min -to $pin]
        set ::hold_ends($pin) [expr {[llength $path] ? [list [hold_cause [lindex $path 0]] [get_property [lindex $path 0] slack]] : {}}]
    }
    return $::hold_ends($pin)
}

proc hold_census {tag} {
    sta::worst_slack_cmd max
    array unset ::hold_ends
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
        # Registers of the RTL may also be named hold*, such as the merge's
        # hold register, and have no Y pin.
        if {[$inst findITerm Y] eq "NULL"} continue
        set cause "no hold path"
        set worst ""
        foreach pin [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat] {
            lassign [hold_end $pin] reason slack
            if {$reason ne "" && ($worst eq "" || $slack < $worst)} {
                set cause $reason
                set worst $slack
            }
        }
        dict incr counts $cause
        incr total
    }
    foreach cause [lsort [dict keys $counts]] {
        puts [format "%s: %6d hold buffers, %s" $tag [dict get $counts $cause] $cause]
    }
    puts [format "%s: %6d hold buffers in all" $tag $total]
}

# ----------------------------------------------------------------------------
# Clocks of the worst setup paths
# ----------------------------------------------------------------------------
# Midway clock arrival (ps) at SS of the register behind a path's start or
# end pin, or "-" for a port or a core
proc path_clock_arrival {pin clock} {
    if {[get_property $pin is_port]} { return - }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return - }
    set arrivals [clock_arrivals [get_full_name $cell]/CLK]
    if {![dict exists $arrivals $clock slow]} { return - }
    return [format %.1f [dict get $arrivals $clock slow]]
}

proc setup_clock_report {tag count} {
    sta::worst_slack_cmd max
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set clock clk
        if {[get_property $path endpoint_clock] ne ""} { set clock [get_full_name [get_property $path endpoint_clock]] }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts [format "%s: setup %7.1f ps, launch clock %6s ps, capture clock %6s ps, %s to %s" $tag \
            [get_property $path slack] [path_clock_arrival $start $clock] [path_clock_arrival $end $clock] \
            [get_full_name $start] [get_full_name $end]]
    }
}
