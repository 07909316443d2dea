# ============================================================================
# top_post_cts.tcl
# Core and aclk clock balance, port budgets and repair
# ============================================================================

source $::env(SNN_SCRIPTS)/timing_summary.tcl

# ----------------------------------------------------------------------------
# Register branches
# ----------------------------------------------------------------------------
# The cores' clock pins were taken off the tree before it was built, and
# go onto their trunk first, so that the balance sees their load. The tree
# builder balances the gated branches against the free tree only coarsely,
# so they are raised to a common target as in the core.
set_propagated_clock [all_clocks]
source $::env(SNN_SCRIPTS)/top_core_clock.tcl
source $::env(SNN_SCRIPTS)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The balance puts each leaf's delay ahead of its leaf buffer. The part
# that every leaf of a clock gate has goes ahead of the gate instead,
# because the gate's enable gains what its clock pin is raised. A gate
# with delay on leaves nested below one another is left alone.
proc skew_chain {iterm} {
    set count 0
    while 1 {
        set driver ""
        set loads 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { incr loads }
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$loads != 1 || $driver eq "" || ![string match *clkskew_buf_* [$driver getName]]} break
        incr count
        set iterm [input_pin $driver]
    }
    return $count
}

proc path_skew {nets name} {
    set count 0
    while {$name ne ""} {
        set driver [dict get $nets $name driver]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} break
        if {[string match *clkskew_buf_* [$driver getName]]} { incr count }
        set name [dict get $nets $name parent]
    }
    return $count
}

estimate_parasitics -placement
set nets [clock_walk $block]
set gate_leaves {}
dict for {name entry} [leaf_means $nets] {
    set gate [dict get $nets $name gate]
    if {$gate eq ""} continue
    set driver [dict get $nets $name driver]
    set own [expr {[string match ICG* [[$driver getMaster] getName]] ? 0 : [skew_chain [input_pin $driver]]}]
    dict lappend gate_leaves $gate [list $driver $own [path_skew $nets $name]]
}
# Every removal comes before the first insertion, since the resizer stops
# on parasitics that the database edits have left stale (EST-0104).
set lifts {}
dict for {gate leaves} $gate_leaves {
    set common [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    set nested [llength [lmap leaf $leaves { if {[lindex $leaf 1] == [lindex $leaf 2]} continue; set leaf }]]
    if {$common < 1 || $nested} continue
    foreach leaf $leaves { bypass_pin [input_pin [lindex $leaf 0]] $common }
    dict set lifts $gate $common
}
estimate_parasitics -placement
dict for {gate count} $lifts {
    delay_pin [[$block findInst $gate] findITerm CLK] $count
    puts "top_post_cts: $gate raised by $count delay cells"
}
puts [format "top_post_cts: %d delay cells moved ahead of %d clock gates" \
    [tcl::mathop::+ 0 {*}[dict values $lifts]] [dict size $lifts]]

# Latencies below are midway arrivals at the slow corner.
set block     [ord::get_db_block]
set step      $::env(SNN_CLOCK_DELAY_STEP)
set tolerance $::env(SNN_CLOCK_TOLERANCE)
set ::clock_delay_index 0

# Puts count delay cells in front of clock loads, beside the first one.
proc delay_clock_loads {loads count {cell ""}} {
    if {$cell eq ""} { set cell $::env(SNN_CLOCK_DELAY_CELL) }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [[$block findITerm [lindex $loads 0]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::clock_delay_index]
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name clkdelay_buf_$index -net_name clkdelay_net_$index
        [[$block findITerm [lindex $loads 0]] getNet] setSigType CLOCK
    }
}

# ----------------------------------------------------------------------------
# Core clock pins
# ----------------------------------------------------------------------------
# Each core's tap gets delay cells until the core's registers meet the top
# registers that it exchanges data with.
core_summary tree
source $::env(SNN_SCRIPTS)/top_core_clock.tcl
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
proc aclk_gaps {} {
    set offsets [crossing_offsets aclk clk]
    return [dict map {corner time} [dict get $offsets clk] { expr {$time - [dict get $offsets aclk $corner]} }]
}

set root_loads {}
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
crossing_summary tree
set before [aclk_gaps]
set first [expr {int(floor(0.85 * [dict get $before slow] / $step))}]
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design_helper
if {$::env(TOP_REPAIR_TIMING)} {
    # Database ahead of repair, for repair trials
    if {$::env(CTS_SNAPSHOTS)} { save_progress 4_1_pre_repair_timing }

    # The clock tree is kept out of timing repair. Left open, setup repair
    # swapped 16 buffers near the root to SLVT, which moved four cores'
    # registers 35 to 39 ps behind their top registers at SS.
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
    repair_timing_helper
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
crossing_summary post_cts
core_summary post_cts
cell_summary post_cts
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
