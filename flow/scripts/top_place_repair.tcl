# ============================================================================
# top_place_repair.tcl
# Planned input trees of the top, then setup repair
# ============================================================================

# spk_out_ready selects the next value of every spk_out register, and the
# resizer's tree for it left a 66-load buffer whose output came 295 ps after
# the port on the release build. The tree is built here instead: a strong
# buffer beside the pin, a middle level, and a leaf buffer for each cluster
# of at most SNN_READY_LEAF_LOADS loads, each at the centre of what it drives.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads split in halves along the longer side until each part is small enough
proc bisect {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set xs [lmap iterm $iterms { lindex [iterm_centre $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [iterm_centre $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list compare_axis $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc compare_axis {axis a b} {
    return [expr {[lindex [iterm_centre $a] $axis] - [lindex [iterm_centre $b] $axis]}]
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# The buffer that now drives a load, since insert_buffer may number the
# names that it is given
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "top_place_repair: [[$iterm getInst] getName] has no driver"
}

proc pin_names {iterms} {
    return [lmap iterm $iterms { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

# Buffers below a net, and the loads that they reach
proc tree_below {net} {
    set buffers {}
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $loads]
}

# The net's loads on the net itself again, the old buffers gone, then
# leaves, middle buffers and a root at root_location (um)
proc plan_tree {net prefix root_location} {
    set block [ord::get_db_block]
    lassign [tree_below $net] buffers loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $buffers {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    estimate_parasitics -placement
    if {[llength $loads] <= $::env(SNN_READY_LEAF_LOADS)} {
        insert_buffer -buffer_cell $::env(SNN_READY_ROOT_CELL) -load_pins [pin_names $loads] \
            -location $root_location -buffer_name ${prefix}_root -net_name ${prefix}_root_net
        puts [format "top_place_repair: %s, %d buffers removed, %d loads on the root" [$net getName] [llength $buffers] [llength $loads]]
        return $loads
    }

    set leaf_inputs {}
    set leaves 0
    foreach group [bisect $loads $::env(SNN_READY_LEAF_LOADS)] {
        set name ${prefix}_leaf_[incr leaves]
        insert_buffer -buffer_cell $::env(SNN_READY_LEAF_CELL) -load_pins [pin_names $group] \
            -location [centre_of $group] -buffer_name $name -net_name ${name}_net
        lappend leaf_inputs [[driver_of [lindex $group 0]] findITerm A]
    }
    set middle_inputs {}
    set middle 0
    foreach group [bisect $leaf_inputs $::env(SNN_READY_MIDDLE_LOADS)] {
        set name ${prefix}_middle_[incr middle]
        insert_buffer -buffer_cell $::env(SNN_READY_ROOT_CELL) -load_pins [pin_names $group] \
            -location [centre_of $group] -buffer_name $name -net_name ${name}_net
        lappend middle_inputs [[driver_of [lindex $group 0]] findITerm A]
    }
    insert_buffer -buffer_cell $::env(SNN_READY_ROOT_CELL) -load_pins [pin_names $middle_inputs] \
        -location $root_location -buffer_name ${prefix}_root -net_name ${prefix}_root_net
    puts [format "top_place_repair: %s, %d buffers removed, %d loads on %d leaves and %d middle buffers, root at (%.1f, %.1f) um" \
        [$net getName] [llength $buffers] [llength $loads] $leaves $middle {*}$root_location]
    return $loads
}

# The port's own tree, and one for each gate behind it whose output fans
# out wider than a leaf: synthesis folds the select into a gate ahead of
# the registers' multiplexers.
proc plan_input_tree {port_name prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    set pin_location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {max(double([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]) / $dbu + 1.0}]]
    set index 0
    foreach iterm [plan_tree [$bterm getNet] $prefix $pin_location] {
        set inst [$iterm getInst]
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            lassign [tree_below [$out getNet]] buffers loads
            if {[llength $loads] <= $::env(SNN_READY_LEAF_LOADS)} continue
            set box [$inst getBBox]
            plan_tree [$out getNet] ${prefix}_[incr index] \
                [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
}

plan_input_tree spk_out_ready spk_out_ready_tree
estimate_parasitics -placement
report_checks -from [get_ports spk_out_ready] -path_delay max -digits 1

source $::env(SNN_SCRIPTS)/place_repair.tcl
