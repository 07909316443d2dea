# ============================================================================
# top_clock_trunk.tcl
# clk trunk, row taps and core stubs ahead of the tree
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set port   [$block findBTerm clk]
set root   [$port getNet]
set master [[ord::get_db] findMaster $::env(SNN_CLOCK_TRUNK_CELL)]
set span   [expr {$::env(SNN_CLOCK_TRUNK_SPAN) * $dbu}]
set ::trunk_halo [expr {$::env(SNN_CLOCK_KEEPOUT_HALO) * $dbu}]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer on the row and site nearest to (x, y), clear of the trunk's
# other cells, between an input net and a new clock net. Trunk cells are
# FIRM, because the tree builder otherwise moves a tap's driver to the
# root of the tree below it, far from the row it serves.
set ::trunk_boxes {}
proc trunk_buffer {name input x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SNN_CLOCK_TRUNK_CELL)]
    set width  [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] - $width} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set site [[$best getSite] getWidth]
    set origin [[$best getBBox] xMin]
    set left [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
    set bottom [[$best getBBox] yMin]
    set taken 1
    while {$taken} {
        set taken 0
        foreach placed $::trunk_boxes {
            lassign $placed other_left other_bottom
            if {$other_bottom == $bottom && abs($other_left - $left) < $width} { set taken 1 }
        }
        if {$taken} { incr left [expr {int(ceil(double($width) / $site)) * $site}] }
    }
    lappend ::trunk_boxes [list $left $bottom]

    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setOrient [$best getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    return $net
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Routing obstructions and hard placement blockages, grown by the halo. A
# trunk point inside one moves sideways to the nearer edge, so that no trunk
# cell or wire runs along the keep-out's edge.
set ::trunk_blocked {}
foreach obstruction [$block getObstructions] { lappend ::trunk_blocked [$obstruction getBBox] }
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend ::trunk_blocked [$blockage getBBox] }
}

proc clear_x {x y} {
    set halo $::trunk_halo
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $::trunk_blocked {
            if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
            if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
            set west [expr {[$box xMin] - $halo - 1}]
            set east [expr {[$box xMax] + $halo + 1}]
            set x [expr {$x - $west < $east - $x ? $west : $east}]
            set moved 1
        }
        if {!$moved} break
    }
    return $x
}

# ----------------------------------------------------------------------------
# Rows of cores
# ----------------------------------------------------------------------------
# The cores' clock pins leave the port's net. Rows are numbered from the
# north, and the spine's axis lies midway between the pins of a row.
set rows {}
set axis 0.0
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
    set pin [$inst findITerm clk]
    lassign [centre [$pin getBBox]] x y
    dict lappend rows $y $inst
    set axis [expr {$axis + $x}]
    incr count
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
}
set axis [expr {int($axis / $count)}]
set heights [lsort -integer -decreasing [dict keys $rows]]
set row_of_height {}
set index 0
foreach y $heights { dict set row_of_height $y [incr index] }

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A binary tree over the rows, each branch point midway between the rows
# that it serves, so that every row lies the same wire length from the root.
# Each branch has its own driver at its branch point and a repeater at least
# every SNN_CLOCK_TRUNK_SPAN um. All points of one level take the same
# sideways move, which keeps the branches equal where one of them has to
# pass a keep-out.
proc tree_nodes {heights level} {
    set node [list $level [expr {([lindex $heights 0] + [lindex $heights end]) / 2}] $heights]
    if {[llength $heights] == 1} { return [list $node] }
    set half [expr {[llength $heights] / 2}]
    return [concat [list $node] [tree_nodes [lrange $heights 0 [expr {$half - 1}]] [expr {$level + 1}]] \
        [tree_nodes [lrange $heights $half end] [expr {$level + 1}]]]
}

set nodes [tree_nodes $heights 0]
set shifts {}
foreach node $nodes {
    lassign $node level y members
    if {[llength $members] == 1} continue
    set shift [expr {[clear_x $axis $y] - $axis}]
    if {![dict exists $shifts $level] || abs($shift) > abs([dict get $shifts $level])} { dict set shifts $level $shift }
}
proc node_x {axis shifts level} {
    return [expr {[dict exists $shifts $level] ? $axis + [dict get $shifts $level] : $axis}]
}

# A wire from (x0, y0) to (x1, y1) with its repeaters, returning the last net
set ::trunk_index 0
set ::trunk_nets {}
proc trunk_wire {input x0 y0 x1 y1 span} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {max(0, int(ceil(double($length) / $span)) - 1)}]
    for {set i 1} {$i <= $repeaters} {incr i} {
        set y [expr {$y0 + ($y1 - $y0) * $i / ($repeaters + 1)}]
        set x [clear_x [expr {$x0 + ($x1 - $x0) * $i / ($repeaters + 1)}] $y]
        set input [trunk_buffer clock_trunk_[incr ::trunk_index] $input $x $y]
        lappend ::trunk_nets $input
    }
    return $input
}

# Root buffer beside the port, and the wire up to the first branch point
lassign [centre [$port getBBox]] x y
set y [expr {max($y, [[$block getCoreArea] yMin]) + [$master getHeight]}]
set net [trunk_buffer clock_trunk_root $root $x $y]
lappend ::trunk_nets $net
lassign [lindex $nodes 0] level top_y
set arrivals [dict create [lindex $nodes 0] [trunk_wire $net $x $y [node_x $axis $shifts 0] $top_y $span]]

set row_taps {}
foreach node $nodes {
    lassign $node level y members
    set x [node_x $axis $shifts $level]
    set input [dict get $arrivals $node]

    # Branch point
    if {[llength $members] > 1} {
        foreach child $nodes {
            lassign $child child_level child_y child_members
            if {$child_level != $level + 1 || [lindex $child_members 0] ni $members} continue
            set net [trunk_buffer clock_trunk_[incr ::trunk_index] $input $x $y]
            lappend ::trunk_nets $net
            dict set arrivals $child [trunk_wire $net $x $y [node_x $axis $shifts $child_level] $child_y $span]
        }
        continue
    }

    # Row tap: one driver for both cores, whose stubs the mirror makes
    # equal, and one for the top's registers of the row
    set row [dict get $row_of_height $members]
    set stub [trunk_buffer clock_row_${row}_cores $input $x $y]
    lappend ::trunk_nets $stub
    foreach inst [dict get $rows $members] { [$inst findITerm clk] connect $stub }
    dict set row_taps $row [trunk_buffer clock_row_${row}_top $input [expr {$x + 2 * [$master getWidth]}] $y]
}

# ----------------------------------------------------------------------------
# aclk line
# ----------------------------------------------------------------------------
# clk reaches the crossing registers, at the north end of the spine, over
# the trunk, a delay that is mostly wire. aclk enters on the north edge
# beside them, and a chain of delay cells, whose delay falls more from SS
# to FF than wire's, cannot alone match clk at both corners. aclk therefore
# runs down the spine and back through a line of the trunk's buffers, wire
# and rule, of about the clk trunk's length: a root beside the port, one
# buffer SNN_ACLK_LINE_SPAN below it and one twice that, and a tap level
# with its registers, all at SNN_ACLK_LINE_X. The delay cells that the
# later stages set at the aclk root make up the rest. The tap's net, like a
# row tap's, is left to the tree builder.
set aclk_port [$block findBTerm aclk]
set aclk_net  [$aclk_port getNet]
set aclk_loads [lmap iterm [$aclk_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set sum 0.0
foreach iterm $aclk_loads { set sum [expr {$sum + [lindex [centre [[$iterm getInst] getBBox]] 1]}] }
set aclk_y [expr {round($sum / max(1, [llength $aclk_loads]))}]
lassign [centre [$aclk_port getBBox]] port_x port_y
set port_y [expr {min($port_y, [[$block getCoreArea] yMax]) - 2 * [$master getHeight]}]
set line_x [expr {round($::env(SNN_ACLK_LINE_X) * $dbu)}]
set line_span [expr {round($::env(SNN_ACLK_LINE_SPAN) * $dbu)}]
set net $aclk_net
set index 0
foreach {x y} [list $line_x $port_y \
                   $line_x [expr {$port_y - $line_span}] \
                   $line_x [expr {$port_y - 2 * $line_span}] \
                   [expr {$line_x + 2 * [$master getWidth]}] $aclk_y] {
    if {$index} { lappend ::trunk_nets $net }
    set net [trunk_buffer aclk_line_[incr index] $net [clear_x $x $y] $y]
}
foreach iterm $aclk_loads {
    $iterm disconnect
    $iterm connect $net
}
set ::aclk_tree_net $net
puts [format "top_clock_trunk: aclk line of %d buffers, tap at %.1f um for %d loads" \
    $index [expr {double($aclk_y) / $dbu}] [llength $aclk_loads]]

# Wide wires and double spacing on the trunk's layers. The rule set forbids
# an M4 to M7 wire whose width is an even multiple of the layer's minimum
# (M4.W.3 to M7.W.3), so M6 and M7 take three times their minimum width.
# Below M6 the rule keeps the layers' own width and spacing, since wider
# wires there break the rules at the trunk buffers' pins. The global router
# keeps clock nets that drive no register on M6 and M7, so the trunk runs
# up the spine on M7. The trunk's nets are do-not-touch, because the tree
# builder's long-wire repair put repeaters of its own into them, and timing
# repair must not buffer them either.
create_ndr -name clock_trunk -width "M2:M5 *1 M6:M7 *3" -spacing "M2:M5 *1 M6:M7 *2"
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}
set_routing_layers -clock $::env(SNN_CLOCK_TRUNK_LAYERS)

# The tree builder and every estimate after it take clock wires at the RC
# of the top layer of that range, instead of M5's.
set_wire_rc -clock -layer [lindex [split $::env(SNN_CLOCK_TRUNK_LAYERS) -] end]

# ----------------------------------------------------------------------------
# Sinks to the row taps
# ----------------------------------------------------------------------------
# A register bank that exchanges data with a core hangs from that core's
# row, so that the two share the trunk. Every other bank, and every
# register without a gate, hangs from the row nearest to it.
source $::env(SNN_SCRIPTS)/timing_summary.tcl

proc bank_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            return [[$other getInst] getName]
        }
    }
    return [[$iterm getInst] getName]
}

set votes {}
dict for {y insts} $rows {
    set row [dict get $row_of_height $y]
    foreach inst $insts {
        foreach name [core_neighbours [$inst getName]] {
            set bank [bank_of [sta::sta_to_db_pin [get_pins $name]]]
            set count [expr {[dict exists $votes $bank $row] ? [dict get $votes $bank $row] + 1 : 1}]
            dict set votes $bank $row $count
        }
    }
}

proc nearest_row {y heights row_of_height} {
    set best [lindex $heights 0]
    foreach height $heights { if {abs($height - $y) < abs($best - $y)} { set best $height } }
    return [dict get $row_of_height $best]
}

set moved {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_trunk_root [$inst getName]]} continue
    set name [$inst getName]
    if {[dict exists $votes $name]} {
        set row [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $votes $name]] 0]
    } else {
        set sum 0.0
        set loads 0
        set net [$iterm getNet]
        if {[string match ICG* [[$inst getMaster] getName]]} { set net [[$inst findITerm GCLK] getNet] }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set sum [expr {$sum + [lindex [centre [[$load getInst] getBBox]] 1]}]
            incr loads
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set y [expr {$sum / max(1, $loads)}]
        } else {
            set y [lindex [centre [$inst getBBox]] 1]
        }
        set row [nearest_row $y $heights $row_of_height]
    }
    $iterm disconnect
    $iterm connect [dict get $row_taps $row]
    dict incr moved $row
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# Only the listed nets get a tree, so the list holds the row taps, every
# gated net below them and the aclk tree below its line. The trunk and the
# line stay as built.
# The builder's long-wire repair stops on the trunk's do-not-touch nets
# (RSZ-3006) and is left out, and the post-CTS hook gives far register
# pins their own buffers instead.
set queue [concat [dict values $row_taps] [list $::aclk_tree_net]]
set clock_nets [lmap net $queue { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set gated [[$inst findITerm GCLK] getNet]
        lappend clock_nets [$gated getName]
        lappend queue $gated
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]

global_connect
puts [format "top_clock_trunk: %d trunk buffers, %d rows, axis at %.2f um, sinks by row %s, %d nets for the tree builder" \
    [expr {$::trunk_index + 1 + 2 * [dict size $row_taps]}] [dict size $row_taps] [expr {double($axis) / $dbu}] \
    $moved [llength $clock_nets]]
