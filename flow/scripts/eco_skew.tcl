# ============================================================================
# eco_skew.tcl
# Useful skew at the registers that still miss setup after the swaps
# ============================================================================

# At the top, the registers that miss setup after the SLVT swaps are
# clocked well before the registers that launch into them (the ingress
# stage 1 registers 216 ps before stage 0 at SS, on two row taps of the
# tree). Such a register gets a chain of delay cells ahead of its clock pin,
# as long as the paths that it launches keep the margin: each cell takes
# about one delay step (ps) of their slack. Registers on one clock net that
# need the same count share one chain. Hold is repaired afterwards, as for
# every other change of the ECO.
#
# useful_skew tag margin cell step max_cells: margin (ps) is both the slack
# aimed at and the slack the launched paths keep; cell and step are the
# delay cell and its delay at SS; max_cells bounds a chain; registers named
# in keep (the port registers, held at the mean) get none. With hold_room 0
# the hold of the captured paths sets no bound, for the tree stage, where
# hold is unrepaired and its repair follows. Returns the number of cells
# inserted.
proc useful_skew {tag margin cell step max_cells {keep {}} {hold_room 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Worst setup slack at each register data pin under zero
    set needs [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} continue
        # Flops only: a clock gate's enable would move a whole branch.
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        if {[lsearch {D SI} [get_property $pin lib_pin_name]] < 0} continue
        set slack [get_property $path_end slack]
        set name [$inst getName]
        if {$name in $keep} continue
        if {![dict exists $needs $name] || $slack < [dict get $needs $name]} {
            dict set needs $name $slack
        }
    }

    # Cells that each register can take: enough for the miss and the margin,
    # as far as the paths that it launches allow, and the hold of the paths
    # that it captures. The session times the functional and the shift
    # inputs at once (scan enable free) at SS and FF, and each cell is taken
    # at its SS delay, the larger, against the worst hold of both.
    set groups [dict create]
    set skipped 0
    set held 0
    dict for {name slack} $needs {
        set clock_pin [get_pins $name/CLK]
        set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
        set room [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] - $margin : 1e9}]
        set data_pins {}
        foreach data_pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
            if {[get_property $data_pin lib_pin_name] in {D SI}} { lappend data_pins $data_pin }
        }
        if {![llength $data_pins]} {
            incr skipped
            continue
        }
        set room_for_hold 1e9
        if {$hold_room} {
            set captured [find_timing_paths -path_delay min -to $data_pins -group_path_count 1]
            if {[llength $captured]} { set room_for_hold [expr {[get_property [lindex $captured 0] slack] - $margin}] }
        }
        set count [expr {int(ceil((-$slack + $margin) / double($step)))}]
        set count [expr {min($count, $max_cells, int(floor($room / double($step))))}]
        if {$count > int(floor($room_for_hold / double($step)))} {
            set count [expr {int(floor($room_for_hold / double($step)))}]
            incr held
        }
        if {$count < 1} {
            incr skipped
            continue
        }
        set net [[[$block findInst $name] findITerm CLK] getNet]
        dict lappend groups "[$net getName] $count" $name
    }

    # One chain for each clock net and count, at the registers' centre
    set inserted 0
    set index 0
    dict for {key names} $groups {
        lassign $key net_name count
        set loads {}
        set x 0
        set y 0
        foreach name $names {
            lappend loads $name/CLK
            lassign [[$block findInst $name] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set location [list [expr {double($x) / [llength $names] / $dbu}] [expr {double($y) / [llength $names] / $dbu}]]
        incr index
        for {set i 1} {$i <= $count} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name skew_delay_${index}_$i -net_name skew_delay_net_${index}_$i
            incr inserted
        }
        puts [format "%s: %d delay cells ahead of %d registers on %s" $tag $count [llength $names] $net_name]
    }
    puts "$tag: useful skew at [dict size $needs] registers under 0 ps, $skipped without room, $held held back by hold, $inserted cells"

    # The SLVT swaps before this left required times stale, and hold repair
    # after it reads them, so timing is invalidated in full.
    sta::delays_invalid
    return $inserted
}
