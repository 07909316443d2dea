# ============================================================================
# top_port_banks.tcl
# spk_out register bank beside its pins
# ============================================================================

# On the placed top of the skid entry's RTL the placer left the spk_out and
# evt_in banks 80 to 100 um up the spine from their pins, where the south
# end stood almost empty, and their clock gates up to 230 um from them.
# Ahead of global placement the spk_out bank is set out in a grid at the
# south end, every register under the pin of its bit, on every other row,
# with its clock gate at the bank's centre. The cells stay FIRM through
# global placement, so that the logic around them follows, and are released
# after it (top_global_place_post.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc register_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} { return "" }
    if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# Registers of a bank with the pin position (dbu) of each, from its ports
proc bank_registers {inputs outputs} {
    set block [ord::get_db_block]
    set found {}
    foreach pattern $inputs {
        foreach port [get_ports $pattern] {
            set x [pin_x [$block findBTerm [get_full_name $port]]]
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                set inst [register_of $pin]
                if {$inst ne ""} { dict lappend found $inst $x }
            }
        }
    }
    foreach pattern $outputs {
        foreach port [get_ports $pattern] {
            set x [pin_x [$block findBTerm [get_full_name $port]]]
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                set inst [register_of $pin]
                if {$inst ne ""} { dict lappend found $inst $x }
            }
        }
    }
    # A register that several pins reach (a load select) takes their mean
    return [dict map {inst xs} $found { expr {[tcl::mathop::+ {*}$xs] / [llength $xs]} }]
}

proc clock_gates {registers} {
    set gates {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict set gates [$iterm getInst] 1
            }
        }
    }
    return [dict keys $gates]
}

set ::port_bank_insts {}

# Grid between x0 and x1 (dbu) from the lowest row up, one register column
# every SNN_PORT_BANK_PITCH register widths
proc place_bank {name registers x0 x1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set first [lindex [dict keys $registers] 0]
    set width [[$first getMaster] getWidth]
    set pitch [expr {int($::env(SNN_PORT_BANK_PITCH) * $width)}]

    # Rows under the middle of the span and within SNN_PORT_BANK_HEIGHT
    # (um) of the south edge, which the span is kept within
    set middle_x [expr {($x0 + $x1) / 2}]
    set top_y [expr {[[$block getCoreArea] yMin] + $::env(SNN_PORT_BANK_HEIGHT) * $dbu}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $middle_x || [$box xMax] < $middle_x || [$box yMax] > $top_y} continue
        lappend rows [list [$box yMin] $row]
        set x0 [expr {max($x0, [$box xMin])}]
        set x1 [expr {min($x1, [$box xMax] - $width)}]
    }
    set columns [expr {max(1, ($x1 - $x0) / $pitch + 1)}]
    set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]
    set count [dict size $registers]
    set needed [expr {($count + $columns - 1) / $columns}]
    if {2 * $needed > [llength $rows]} { error "top_port_banks: $name needs $needed rows" }

    # Column-major by pin position, so that each register sits under its pin
    set sorted [lsort -real -stride 2 -index 1 $registers]
    set index 0
    foreach {inst x} $sorted {
        set column [expr {$index / $needed}]
        set row [lindex $rows [expr {2 * ($index % $needed)}]]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set left [expr {$origin + (($x0 + $column * $pitch - $origin) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend ::port_bank_insts $inst
        incr index
    }

    # Gates on the free row in the middle of the bank, side by side
    set gates [clock_gates [dict keys $registers]]
    set row [lindex $rows [expr {2 * ($needed / 2) + 1}]]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + ((($x0 + $x1) / 2 - $origin) / $site) * $site}]
    foreach gate $gates {
        $gate setOrient [$row getOrient]
        $gate setLocation $left [[$row getBBox] yMin]
        $gate setPlacementStatus FIRM
        lappend ::port_bank_insts $gate
        incr left [expr {(([[$gate getMaster] getWidth] + $width) / $site) * $site}]
    }
    puts [format "top_port_banks: %s, %d registers in %d columns of %d rows from %.1f to %.1f um, gates %s" $name $count \
        $columns $needed [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [lmap gate $gates { $gate getName }]]
}

# Each bank spans the pins of its own ports on the south edge.
proc pin_span {patterns} {
    set block [ord::get_db_block]
    set xs {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend xs [pin_x [$block findBTerm [get_full_name $port]]] }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# S0 and the skid entry launch the label lookup, and set out beside their
# pins on a trial placement they put the lookup into S1 160 ps of wire
# further away (-128 ps at placement, ideal clocks). They stay where global
# placement puts them, and only their gates join them afterwards.
set spk_out [bank_registers {} {spk_out_data*}]
place_bank spk_out $spk_out {*}[pin_span {spk_out_valid spk_out_ready spk_out_data*}]
set ::port_bank_gates [clock_gates [dict keys [bank_registers {evt_in_data*} {}]]]
