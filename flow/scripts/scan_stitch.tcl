# ============================================================================
# scan_stitch.tcl
# Two scan chains stitched by placed location
# ============================================================================

# Chain k runs from scan_in[k] to scan_out[k] through the half of the core
# nearer its ports. The scan flops have only QN, so each chain inverts at
# every stage. A lockup latch, open while the clock is low, ends each chain,
# so that the top's next flop may be clocked later than the core's last.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc port_y {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Split the flops between the chains
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
if {[llength $flops] < 2} { error "scan_stitch: [llength $flops] scan flops" }

set flops [lsort -integer -index 2 $flops]
set half [expr {[llength $flops] / 2}]
set south [lrange $flops 0 [expr {$half - 1}]]
set north [lrange $flops $half end]

# The chain whose ports sit further south takes the southern half.
if {[port_y $block scan_in\[0\]] < [port_y $block scan_in\[1\]]} {
    set members [list $south $north]
} else {
    set members [list $north $south]
}
set middle [lindex $flops $half 2]

# ----------------------------------------------------------------------------
# Order each chain
# ----------------------------------------------------------------------------
# A chain leaves its input on the east edge, runs west through the band
# next to the middle of the core, and comes back east through the outer
# band, sweeping up and down in 5 um strips on both legs.
set strip [expr {5 * $dbu}]

proc sweep {flops strip westward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $strip}]
        set rank [expr {$westward ? -$column : $column}]
        lappend keyed [list $rank [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }]
}

set chains {}
foreach group $members {
    set distance {}
    foreach flop $group { lappend distance [expr {abs([lindex $flop 2] - $middle)}] }
    set limit [lindex [lsort -integer $distance] [expr {[llength $distance] / 2}]]
    set inner {}
    set outer {}
    foreach flop $group {
        if {abs([lindex $flop 2] - $middle) < $limit} { lappend inner $flop } else { lappend outer $flop }
    }
    lappend chains [concat [sweep $inner $strip 1] [sweep $outer $strip 0]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set k 0} {$k < 2} {incr k} {
    set chain [lindex $chains $k]
    set previous [port_net $block scan_in\[$k\]]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
            $qn connect $net
        }
        set previous [$qn getNet]
    }

    set last [lindex $chain end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$k]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set previous [odb::dbNet_create $block scan_chain_end_$k]
    [$lockup findITerm Q] connect $previous

    # The RTL ties scan_out low. The port leaves the tie net for a buffer of
    # its own beside it, as every other port has, and tie cells left without
    # a load go. The nets keep names apart from the latch, since a written
    # netlist cannot declare a net and an instance alike.
    set out [$block findBTerm scan_out\[$k\]]
    set tie_net [$out getNet]
    $out disconnect
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buf_$k]
    set port_net [odb::dbNet_create $block scan_out_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    $buffer setLocation [expr {[[$block getCoreArea] xMax] - 2 * $dbu}] [port_y $block scan_out\[$k\]]
    $buffer setPlacementStatus PLACED
    if {$tie_net ne "NULL"} {
        set loads 0
        foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {!$loads && ![llength [$tie_net getBTerms]]} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan_stitch: chain $k, [llength $chain] flops, scan_in\[$k\] to scan_out\[$k\]"
}

# The new latches and buffers need their supplies.
global_connect
