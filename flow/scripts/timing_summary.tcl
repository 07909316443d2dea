# ============================================================================
# timing_summary.tcl
# Slack, clock and cell figures for each stage
# ============================================================================

# The stock stage reports merge the corners and come before the project's
# hooks, so each hook prints these itself.

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc timing_summary {tag} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $tag $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Worst setup path of the update loop, from membrane read data to write
# data, and the worst hold path into the write data
proc membrane_loop_report {} {
    set reads [get_pins -hierarchical */rdata_out*]
    set writes [get_pins -hierarchical */wdata_in*]
    report_checks -path_delay max -corner slow -through $reads -to $writes -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner fast -to $writes -format full_clock_expanded -digits 1
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Register clock arrivals as sign-off takes them: midway between early and
# late at each corner, with macros left out.
proc clock_summary {tag {clock clk}} {
    source /opt/signoff/sdc.tcl
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $found $clock]} {
        puts "$tag: no propagated clock arrivals"
        return
    }
    set times {}
    dict for {pin corners} [dict get $found $clock] {
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%s: %-4s clock insertion %6.1f ps mean, %6.1f to %6.1f ps, skew %5.1f ps over %d registers" \
            $tag $corner [sta::time_sta_ui $mean] [sta::time_sta_ui [lindex $values 0]] \
            [sta::time_sta_ui [lindex $values end]] \
            [sta::time_sta_ui [expr {[lindex $values end] - [lindex $values 0]}]] [llength $values]]
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Taps, fill and decap stay out of the counts, macros out of the cell area.
# Hold buffers keep the name that repair gives them inside their unit.
proc cell_summary {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set hold 0
    set area 0.0
    set fixed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[string match hold* [lindex [split [$inst getName] /] end]]} { incr hold }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    puts [format "%s: %d cells, %.1f%% SLVT, %d hold buffers, cell area %.1f um2, utilization %.1f%%" \
        $tag $cells [expr {100.0 * $slvt / $cells}] $hold $area [expr {100.0 * ($area + $fixed) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Core boundary
# ----------------------------------------------------------------------------
# Midway arrival (ps) of the rising clock edge at a pin, by clock and
# corner, once arrivals are up to date
proc clock_arrivals {pin} {
    set arrivals {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] {
        dict for {corner time} $corners { dict set arrivals $clock $corner [sta::time_sta_ui $time] }
    }
    return $arrivals
}

# Mean midway arrival (ps) of one clock over register clock pins, by corner
proc mean_arrivals {pins clock} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin $pins {
        set arrivals [clock_arrivals $pin]
        if {![dict exists $arrivals $clock]} continue
        dict for {corner time} [dict get $arrivals $clock] {
            dict lappend sums $corner $time
        }
    }
    return [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# Clock pins of the registers whose data enters or leaves a core
proc core_neighbours {core} {
    if {[info exists ::core_neighbours($core)]} { return $::core_neighbours($core) }
    set inputs {}
    set outputs {}
    foreach iterm [[[ord::get_db_block] findInst $core] getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set name $core/[[$iterm getMTerm] getName]
        if {$name eq "$core/clk"} continue
        if {[$iterm isInputSignal]} { lappend inputs $name } elseif {[$iterm isOutputSignal]} { lappend outputs $name }
    }
    if {![info exists ::register_names]} {
        foreach cell [all_registers -cells] { set ::register_names([get_full_name $cell]) 1 }
    }
    set cells {}
    foreach pin [concat [get_fanin -to [get_pins $inputs] -startpoints_only -flat] \
                        [get_fanout -from [get_pins $outputs] -endpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[info exists ::register_names($cell)] && ![string match u_core_* $cell]} { dict set cells $cell/CLK 1 }
    }
    set ::core_neighbours($core) [dict keys $cells]
    return $::core_neighbours($core)
}

# The core's mean register arrival after its clock pin at a corner (ps),
# written with its timing views
proc core_clock_latency {corner} {
    set file [open $::env(TOP_ABSTRACT_DIR)/snn_core_$corner.latency]
    set latency [string trim [read $file]]
    close $file
    if {![string is double -strict $latency]} {
        error "core_clock_latency: no figure in $::env(TOP_ABSTRACT_DIR)/snn_core_$corner.latency"
    }
    return $latency
}

# Each core's registers against the top registers that it exchanges data
# with, at each corner
proc core_offsets {} {
    source /opt/signoff/sdc.tcl
    set cores {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend cores [$inst getName] }
    }
    set offsets {}
    foreach core [lsort $cores] {
        set neighbours [mean_arrivals [core_neighbours $core] clk]
        set pin [dict get [clock_arrivals $core/clk] clk]
        foreach corner {slow fast} {
            set internal [expr {[dict get $pin $corner] + [core_clock_latency $corner]}]
            dict set offsets $core $corner [list [dict get $pin $corner] $internal [dict get $neighbours $corner] \
                [expr {$internal - [dict get $neighbours $corner]}]]
        }
    }
    return $offsets
}

proc core_summary {tag} {
    dict for {core corners} [core_offsets] {
        set line [format "%s: %-8s %4d top registers" $tag $core [llength [core_neighbours $core]]]
        dict for {corner entry} $corners {
            lassign $entry pin internal neighbours offset
            append line [format ", %s pin %5.1f, inside %5.1f, top %5.1f, offset %+5.1f ps" $corner $pin $internal \
                $neighbours $offset]
        }
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------
# Register clock pins on each side of the paths between two clocks
proc crossing_registers {clock other} {
    set owner {}
    foreach name [list $clock $other] {
        foreach cell [all_registers -clock $name -cells] { dict set owner [get_full_name $cell] $name }
    }
    set sides [dict create $clock {} $other {}]
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        set crossed 0
        foreach pin [concat \
            [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat] \
            [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat]] {
            if {[get_property $pin is_port]} continue
            set far [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $owner $far] && [dict get $owner $far] eq $other} {
                dict set sides $other $far/CLK 1
                set crossed 1
            }
        }
        if {$crossed} { dict set sides $clock $name/CLK 1 }
    }
    return [dict map {name pins} $sides { dict keys $pins }]
}

# Each clock's mean arrival at its own side of the crossing, by corner
proc crossing_offsets {clock other} {
    source /opt/signoff/sdc.tcl
    if {![info exists ::crossing($clock,$other)]} { set ::crossing($clock,$other) [crossing_registers $clock $other] }
    set offsets {}
    foreach name [list $clock $other] {
        dict set offsets $name [mean_arrivals [dict get $::crossing($clock,$other) $name] $name]
    }
    return $offsets
}

proc crossing_summary {tag {clock aclk} {other clk}} {
    set offsets [crossing_offsets $clock $other]
    foreach corner {slow fast} {
        set here [dict get $offsets $clock $corner]
        set there [dict get $offsets $other $corner]
        puts [format "%s: %-4s crossing, %s %5.1f ps at %d registers, %s %5.1f ps at %d registers, difference %+5.1f ps" \
            $tag $corner $clock $here [llength [dict get $::crossing($clock,$other) $clock]] $other $there \
            [llength [dict get $::crossing($clock,$other) $other]] [expr {$here - $there}]]
    }
}
