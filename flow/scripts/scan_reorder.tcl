# ============================================================================
# scan_reorder.tcl
# Scan chains regrouped by clock leaf after CTS
# ============================================================================

# Each chain keeps its flops and its lockup latch. Flops on one leaf net of
# the tree are clocked within a few ps of each other, so each chain now
# takes a leaf's flops in one run, and the leaves in the order in which the
# placed chain first reached them. Shift hold then binds only where a chain
# steps from one leaf to the next.

set block [ord::get_db_block]

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_steps {chain} {
    set steps 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {[leaf_of [lindex $chain $i]] ne [leaf_of [lindex $chain [expr {$i - 1}]]]} { incr steps }
    }
    return $steps
}

for {set k 0} {[$block findBTerm scan_in\[$k\]] ne "NULL"} {incr k} {
    set start [[$block findBTerm scan_in\[$k\]] getNet]

    # ------------------------------------------------------------------------
    # Trace the chain
    # ------------------------------------------------------------------------
    set chain {}
    set lockup ""
    set net $start
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} { set next [$iterm getInst] }
            if {$pin eq "D" && [string match DLL* $master]} { set lockup [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }
    if {$lockup eq "" || [llength $chain] < 2} {
        error "scan_reorder: chain $k from scan_in\[$k\] has [llength $chain] flops and no lockup latch"
    }

    # ------------------------------------------------------------------------
    # Order by leaf
    # ------------------------------------------------------------------------
    set first {}
    set keyed {}
    set index 0
    foreach inst $chain {
        set leaf [leaf_of $inst]
        if {![dict exists $first $leaf]} { dict set first $leaf $index }
        lappend keyed [list [dict get $first $leaf] $inst]
        incr index
    }
    set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]

    # ------------------------------------------------------------------------
    # Restitch
    # ------------------------------------------------------------------------
    set previous $start
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$lockup findITerm D] disconnect
    [$lockup findITerm D] connect $previous

    # The latch follows the new last flop, on its leaf.
    set last [lindex $order end]
    [$lockup findITerm CLK] disconnect
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y

    puts "scan_reorder: chain $k, [llength $order] flops on [dict size $first] leaves,\
        [leaf_steps $chain] leaf changes before, [leaf_steps $order] after"
}
