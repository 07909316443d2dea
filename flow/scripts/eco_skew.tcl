# ============================================================================
# eco_skew.tcl
# Useful skew at the registers that still miss setup
# ============================================================================

# The registers on one clock net that miss setup share a chain of delay
# cells ahead of their clock pins. The chain is as long as the worst of
# them needs, as far as the paths that they launch keep the margin and the
# costly hold of the paths that they capture allows. Paths between the
# registers of one chain move with it and set no bound. Hold is repaired
# afterwards, as for every other change.
#
# useful_skew tag margin cell step max_cells: margin (ps) is both the slack
# aimed at and the slack the launched paths and the costly hold keep; cell
# and step are the delay cell and its delay at SS; max_cells bounds a
# chain; registers named in keep (the port registers, held at the mean)
# get none. With hold_room 0 the hold of the captured paths sets no bound.
# Returns the number of cells inserted.

# Instance name of a pin's cell, or "" for a port
proc skew_cell_name {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_cells -of_objects $pin]]
}

# Worst setup slack (ps) of the paths that a register launches, leaving out
# those that end at a register of group. Where the register's output pins
# already keep floor, the paths are not searched.
proc launch_slack {name group {floor 1e9}} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne ""} { set worst [expr {min($worst, $slack)}] }
    }
    if {$worst >= $floor} { return $worst }
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay max -from [get_pins $name/CLK] \
                          -group_path_count 16 -endpoint_path_count 1 -sort_by_slack] {
        if {[skew_cell_name [get_property $path_end endpoint]] in $group} continue
        set worst [get_property $path_end slack]
        break
    }
    return $worst
}

# Worst hold slack (ps) at SS and FF, as a dict by corner, of the paths into
# a register that a later clock would break at a cost. Those are the paths
# into its data input, where a hold cell would also sit on the setup path,
# and those from an input port. A shift path from another register takes
# its hold cell on the scan input alone, so it sets no bound, and nor does
# a path launched by a register of group, which moves with it. 1e9 where
# no such path exists. A pin whose hold slack at every corner keeps floor
# is not searched.
proc costly_hold_slack {name {group {}} {floor 1e9}} {
    set worst [dict create slow 1e9 fast 1e9]
    lappend group $name
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        set lib_pin [get_property $pin lib_pin_name]
        if {$lib_pin ni {D SI}} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq "" || $slack >= $floor} continue
        # A search from a set of startpoints costs a full search of the
        # design afterwards, so paths are taken by endpoint alone.
        foreach corner {slow fast} {
            set path_ends [find_timing_paths -corner $corner -path_delay min -to $pin \
                -group_path_count 16 -endpoint_path_count 16]
            foreach path_end $path_ends {
                set start [get_property $path_end startpoint]
                if {$lib_pin eq "SI" && ![get_property $start is_port]} continue
                if {[skew_cell_name $start] in $group} continue
                set slack [get_property $path_end slack]
                if {$slack < [dict get $worst $corner]} { dict set worst $corner $slack }
                break
            }
        }
    }
    return $worst
}

# Delay cells (of step ps at SS, and two thirds of that at FF) that a
# register can take before its costly hold falls under margin (ps), up to
# cells
proc hold_cell_room {name margin step {group {}} {cells 1000}} {
    set worst [costly_hold_slack $name $group [expr {$margin + $cells * $step}]]
    set room [expr {([dict get $worst slow] - $margin) / double($step)}]
    set room [expr {min($room, ([dict get $worst fast] - $margin) / ($step / 1.5))}]
    return [expr {$room >= 1e6 ? 1000 : int(floor($room))}]
}

proc useful_skew {tag margin cell step max_cells {keep {}} {hold_room 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Worst setup slack under zero at each register, grouped by clock net
    set needs [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} continue
        # Flops only: a clock gate's enable would move a whole branch.
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        if {[lsearch {D SI} [get_property $pin lib_pin_name]] < 0} continue
        set name [$inst getName]
        if {$name in $keep} continue
        set slack [get_property $path_end slack]
        if {![dict exists $needs $name] || $slack < [dict get $needs $name]} {
            dict set needs $name $slack
        }
    }
    set groups [dict create]
    dict for {name slack} $needs {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [$net getName] $name
    }

    # Chain length of each group
    set chains [dict create]
    set skipped 0
    set held 0
    dict for {net_name names} $groups {
        set worst [tcl::mathfunc::min {*}[lmap name $names { dict get $needs $name }]]
        set count [expr {min($max_cells, int(ceil((-$worst + $margin) / double($step))))}]
        foreach name $names {
            if {$count < 1} break
            set room [launch_slack $name $names [expr {$margin + $count * $step}]]
            set count [expr {min($count, int(floor(($room - $margin) / double($step))))}]
        }
        if {$hold_room} {
            foreach name $names {
                if {$count < 1} break
                set hold_cells [hold_cell_room $name $margin $step $names $count]
                if {$count > $hold_cells} {
                    set count $hold_cells
                    incr held
                }
            }
        }
        if {$count < 1} {
            incr skipped [llength $names]
            continue
        }
        dict set chains $net_name $count
    }

    # One chain for each group, at the registers' centre
    set inserted 0
    set index 0
    dict for {net_name count} $chains {
        set names [dict get $groups $net_name]
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set location [list [expr {double($x) / [llength $names] / $dbu}] [expr {double($y) / [llength $names] / $dbu}]]
        incr index
        for {set i 1} {$i <= $count} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins [lmap name $names { string cat $name /CLK }] \
                -location $location -buffer_name ${tag}_delay_${index}_$i -net_name ${tag}_delay_net_${index}_$i
            [[[$block findInst [lindex $names 0]] findITerm CLK] getNet] setSigType CLOCK
            incr inserted
        }
        puts [format "%s: %d delay cells ahead of %d registers on %s" $tag $count [llength $names] $net_name]
    }
    puts "$tag: useful skew at [dict size $needs] registers under 0 ps on [dict size $groups] clock nets,\
        $skipped registers without room, $held held back by hold, $inserted cells"

    # Required times are stale after the insertions, and hold repair after
    # this reads them, so timing is invalidated in full.
    sta::delays_invalid
    return $inserted
}
