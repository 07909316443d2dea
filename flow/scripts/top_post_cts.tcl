# ============================================================================
# top_post_cts.tcl
# Clock balance, aclk root, port budgets and repair
# ============================================================================

source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/top_clock_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Gate clones without a clock
# ----------------------------------------------------------------------------
# The tree builder clones a clock gate whose registers lie far apart. On
# the freeze outline two merge gates' clones kept no clock, each gate kept
# one register (CTS-0041), and neither net got a tree: 609 register clock
# pins stood up to 3.1 ns of slew. Such a clone takes its clock from the
# nearest leaf of a row tap's tree, because its registers can lie far from
# the gate: after the rebuild the spine's s2 registers sat 200 um from
# their gate, and sending them back to it put them 330 ps late. Each such
# net then gets a tree of its own: a leaf buffer for each square of
# registers half the leaf reach wide, and one buffer beside the gate that
# drives the leaves. Leaves of at most 16 registers came out 18 ps later at
# FF against the cores, for the same slew. A clone whose enable is open
# goes back to its gate as before.
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set reach_dbu [expr {$::env(SNN_CLOCK_LEAF_REACH) * $dbu}]
set ::orphan_index 0
set untreed {}

proc nearest_row_leaf {block inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set net [[$leaf findITerm Y] getNet]
        if {$net eq "NULL" || ![string match *clock_row_* [$net getName]]} continue
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

foreach clone [$block getInsts] {
    if {![string match ICG* [[$clone getMaster] getName]] || [[$clone findITerm CLK] getNet] ne "NULL"} continue
    set clone_name [$clone getName]
    regsub {^clone_[0-9]+_} $clone_name {} name
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
        error "top_post_cts: $clone_name has no clock and no gate to return to"
    }
    lassign [nearest_row_leaf $block $clone] leaf_net distance
    lassign [$clone getLocation] cx cy
    lassign [$gate getLocation] gx gy
    set gate_distance [expr {double(abs($gx - $cx) + abs($gy - $cy)) / $dbu}]
    if {[[$clone findITerm ENA] getNet] ne "NULL" && $leaf_net ne "" && $distance < $gate_distance} {
        [$clone findITerm CLK] connect $leaf_net
        lappend untreed $clone
        puts [format "top_post_cts: %s had no clock, now on %s (%.1f um away)" $clone_name [$leaf_net getName] $distance]
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set orphan [[$clone findITerm GCLK] getNet]
    foreach iterm [$orphan getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $gated
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $orphan
    lappend untreed $gate
    puts "top_post_cts: $clone_name had no clock, its registers return to [$gate getName]"
}

# Every removal comes before the first insertion, since the resizer stops
# on parasitics that the database edits have left stale (EST-0104).
estimate_parasitics -placement
foreach gate $untreed {
    set gated [[$gate findITerm GCLK] getNet]
    set squares {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        dict lappend squares [list [expr {2 * [$box xMin] / $reach_dbu}] [expr {2 * [$box yMin] / $reach_dbu}]] $iterm
    }
    dict for {square pins} $squares {
        set x 0.0
        set y 0.0
        foreach iterm $pins {
            set box [$iterm getBBox]
            set x [expr {$x + [$box xMin]}]
            set y [expr {$y + [$box yMin]}]
        }
        set index [incr ::orphan_index]
        insert_buffer -buffer_cell $buffer_cell \
            -load_pins [lmap iterm $pins { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
            -location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]] \
            -buffer_name clock_gate_leaf_$index -net_name clock_gate_leaf_net_$index
        [[lindex $pins 0] getNet] setSigType CLOCK
    }
    lassign [$gate getLocation] x y
    set index [incr ::orphan_index]
    set leaves {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend leaves [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $leaves \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_gate_root_$index -net_name clock_gate_root_net_$index
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts "top_post_cts: [dict size $squares] leaf buffers under [$gate getName]"
}

# ----------------------------------------------------------------------------
# Keep-out halo
# ----------------------------------------------------------------------------
# No clock cell stands within SNN_CLOCK_KEEPOUT_HALO of a routing
# obstruction. The tree builder, the leaf buffers and the delay cells are
# placed up to the keep-out's edge, and on the first pass the router then
# ran a clock net along that edge on M5 and left an M4 spacing error
# against the blockage. The tree's own buffers move before the leaves are
# measured, and every later cell after the last clock edit.
proc clear_keepouts {} {
    set block [ord::get_db_block]
    set halo [expr {$::env(SNN_CLOCK_KEEPOUT_HALO) * [$block getDbUnitsPerMicron]}]
    set boxes [lmap obstruction [$block getObstructions] { $obstruction getBBox }]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} continue
        set cell [$inst getBBox]
        foreach box $boxes {
            if {[$cell xMax] < [$box xMin] - $halo || [$cell xMin] > [$box xMax] + $halo} continue
            if {[$cell yMax] < [$box yMin] - $halo || [$cell yMin] > [$box yMax] + $halo} continue
            set west [expr {[$box xMin] - $halo - [$cell getDX]}]
            set east [expr {[$box xMax] + $halo}]
            $inst setLocation [expr {[$cell xMin] - $west < $east - [$cell xMin] ? $west : $east}] [$cell yMin]
            incr moved
            break
        }
    }
    puts "top_post_cts: $moved clock cells moved clear of keep-outs"
}
clear_keepouts

# ----------------------------------------------------------------------------
# Leaf reach
# ----------------------------------------------------------------------------
# A register clock pin more than SNN_CLOCK_LEAF_REACH um from its leaf
# buffer gets a buffer of its own beside it, shared with the other far pins
# of that leaf around it. On a leaf whose pins spread over more than twice
# the reach, half the reach applies. The tree builder leaves such pins
# where a bank's odd register sits far from the rest, and on the routed
# first pass they were the 13 pins over the clock slew limit (up to 191 ps
# at TT, 142 um from their driver), while no pin within 20 um passed 57 ps.
# On a trial of this tree the free registers' leaves, with 7 to 9 pins
# spread over 100 um of wire, reached 82 ps at SS after global routing
# with every pin within 31 um.
set reach [expr {$::env(SNN_CLOCK_LEAF_REACH) * $dbu}]
set ::reach_index 0
set split 0
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_centre $driver] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set limit [expr {$spread > 2 * $reach ? $reach / 2 : $reach}]
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [pin_centre $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) <= $limit} continue
        set home ""
        foreach seed [dict keys $groups] {
            lassign $seed sx sy
            if {abs($x - $sx) + abs($y - $sy) <= $limit} { set home $seed; break }
        }
        if {$home eq ""} { set home [list $x $y] }
        dict lappend groups $home $iterm
    }
    dict for {seed pins} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [pin_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
        set index [incr ::reach_index]
        insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [lmap iterm $pins { string cat [[$iterm getInst] getName]/CLK }] \
            -location $location -buffer_name clock_reach_$index -net_name clock_reach_net_$index
        [[lindex $pins 0] getNet] setSigType CLOCK
        incr split [llength $pins]
    }
}
puts "top_post_cts: $split register clock pins beyond reach of their leaf buffer, $::reach_index buffers beside them"

# ----------------------------------------------------------------------------
# Register branches
# ----------------------------------------------------------------------------
core_summary tree
source $::env(SNN_SCRIPTS)/top_clock_balance.tcl
core_summary balanced

# ----------------------------------------------------------------------------
# aclk root
# ----------------------------------------------------------------------------
# The aclk tree is small and arrives far ahead of clk at the crossing
# registers. Delay cells go between the aclk port and the tree's root in
# two rounds. The first stops short of the slow corner's gap at the nominal
# step. The second takes the count that leaves the smaller of the two
# corners' worst gaps, at the delay that the first round showed at each
# corner, because the chain and the clk tree scale differently between them.
set ::aclk_delay_index 0
proc delay_clock_loads {loads count cell} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [[$block findITerm [lindex $loads 0]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::aclk_delay_index]
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name aclk_delay_$index -net_name aclk_delay_net_$index
        [[$block findITerm [lindex $loads 0]] getNet] setSigType CLOCK
    }
}

proc aclk_gaps {} {
    set offsets [crossing_offsets aclk clk]
    return [dict map {corner time} [dict get $offsets clk] { expr {$time - [dict get $offsets aclk $corner]} }]
}

set root_loads {}
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
crossing_summary tree
set aclk_step $::env(SNN_CLOCK_DELAY_STEP)
set before [aclk_gaps]
set first [expr {int(floor(0.85 * [dict get $before slow] / $aclk_step))}]
if {[dict get $before slow] > $::env(SNN_ACLK_TOLERANCE) && $first >= 1} {
    delay_clock_loads $root_loads $first $::env(SNN_ACLK_DELAY_CELL)
    estimate_parasitics -placement
    set after [aclk_gaps]
    set cell [dict map {corner gap} $before { expr {($gap - [dict get $after $corner]) / $first} }]
    set second 0
    set best ""
    for {set cells 0} {$cells <= $first} {incr cells} {
        set worst 0.0
        dict for {corner gap} $after {
            set worst [expr {max($worst, abs($gap - $cells * [dict get $cell $corner]))}]
        }
        if {$best eq "" || $worst < $best} {
            set best $worst
            set second $cells
        }
    }
    if {$second >= 1} {
        delay_clock_loads $root_loads $second $::env(SNN_ACLK_DELAY_CELL)
        estimate_parasitics -placement
    }
    puts [format "top_post_cts: %d delay cells at the aclk root, %.1f ps a cell at SS and %.1f ps at FF" \
        [expr {$first + $second}] [dict get $cell slow] [dict get $cell fast]]
}
crossing_summary balanced

clear_keepouts

# Shift hold binds where a chain steps between leaves.
source $::env(SNN_SCRIPTS)/top_chain_order.tcl

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
timing_summary tree
clock_summary tree
clock_summary "tree aclk" aclk
clock_slew_summary tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design_helper
if {$::env(TOP_REPAIR_TIMING)} {
    # Database ahead of repair, for repair trials
    if {$::env(CTS_SNAPSHOTS)} { save_progress 4_1_pre_repair_timing }

    # Useful skew ahead of repair. The label lookup's capture registers
    # (S1, the issue mask, the read registers) hang from an early tap, ahead
    # of S0, which launches the lookup and, as the event input register,
    # stays at the mean. The registers that miss setup get delay cells as
    # far as the paths that they launch and the costly hold of the paths
    # that they capture allow (eco_skew.tcl), and port registers keep their
    # clocks. Shift paths are left to the hold repair below.
    if {$::env(TOP_CTS_USEFUL_SKEW)} {
        source $::env(SNN_SCRIPTS)/eco_skew.tcl
        useful_skew tree_skew $::env(TOP_CTS_SKEW_MARGIN) $::env(SNN_CLOCK_DELAY_CELL) $::env(SNN_CLOCK_DELAY_STEP) 6 \
            [lmap inst $::port_insts { $inst getName }]
        estimate_parasitics -placement
        timing_summary tree_skew
    }

    # The clock tree is kept out of timing repair. Left open, setup repair
    # swapped buffers near the root to SLVT, which moved cores' registers
    # away from their top registers.
    set tree {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend tree $inst
                break
            }
        }
    }
    foreach inst $tree { $inst setDoNotTouch 1 }

    # Hold repair can stop on a buffer insertion without loads (RSZ-3009,
    # after 1,500 iterations on the rebuilt top). What it repaired stays,
    # and global routing repairs hold again.
    if {[catch {repair_timing_helper} message]} {
        puts "top_post_cts: timing repair stopped early: $message"
    }
    foreach inst $tree { $inst setDoNotTouch 0 }
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The stage report above was taken before this hook, so the repaired
# figures are printed here for each corner.
timing_summary post_cts
clock_summary post_cts
clock_summary "post_cts aclk" aclk
clock_slew_summary post_cts
crossing_summary post_cts
core_summary post_cts
cell_summary post_cts
hold_census post_cts
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
