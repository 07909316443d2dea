# ============================================================================
# top_clock_balance.tcl
# Top registers raised to the cores' registers after the tree
# ============================================================================

# Arrivals are midway between early and late at SS, as sign-off takes
# them. Delay cells are only ever added and every branch rounds down, so the
# few registers above the target stay where the tree builder put them.
source /opt/signoff/sdc.tcl
set block     [ord::get_db_block]
set tolerance $::env(SNN_CLOCK_TOLERANCE)
set ::balance_dbu   [$block getDbUnitsPerMicron]
set ::balance_index 0

set ::register_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} { dict set ::register_pins $iterm $pin }
}

proc midway {pin} {
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]]
}

proc refresh {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# Each net below the row taps, with its row, its tap (top, or early for the
# gates that bypass the row's delay), the clock gate above it (empty on the
# free part of a row's tree), its driver and the register clock pins that
# it drives
proc tree_walk {} {
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_row_(\d+)_(top|early)$} [$inst getName] -> row tap]} {
            lappend queue [list [[$inst findITerm Y] getNet] $row $tap {} $inst]
        }
    }
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net row tap gate driver
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $::register_pins $iterm]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set below $gate
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set below [$inst getName]
            } elseif {![regexp {^(BUF|INV)} $master]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $row $tap $below $inst]
                }
            }
        }
        dict set nets [$net getName] [dict create row $row tap $tap gate $gate driver $driver sinks $sinks]
    }
    return $nets
}

# The nets below the row taps' top buffers, which the row's delay raises
proc top_only {nets} {
    return [dict filter $nets script {name entry} { expr {[dict get $entry tap] eq "top"} }]
}

# Mean arrival and count of the registers of each leaf net
proc leaf_means {nets} {
    set means {}
    dict for {name entry} $nets {
        set times [lmap iterm [dict get $entry sinks] { midway [dict get $::register_pins $iterm] }]
        if {[llength $times]} {
            dict set means $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
        }
    }
    return $means
}

# Register arrivals grouped by a key of each leaf net's entry
proc grouped {nets means key} {
    set groups {}
    dict for {name entry} $means {
        lassign $entry mean count
        dict lappend groups [dict get $nets $name $key] {*}[lrepeat $count $mean]
    }
    return $groups
}

proc percentile {values fraction} {
    set values [lsort -real $values]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Delay cells stand beside the cell whose clock pin they delay, clear of
# any keep-out. The trunk's nets are do-not-touch, and a row's delay hangs
# from one, so the net is released for the insertion.
proc clear_location {x y} {
    set halo [expr {$::env(SNN_CLOCK_KEEPOUT_HALO) * $::balance_dbu}]
    set block [ord::get_db_block]
    set boxes [lmap obstruction [$block getObstructions] { $obstruction getBBox }]
    foreach box $boxes {
        if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
        if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
        set west [expr {[$box xMin] - $halo - 1}]
        set east [expr {[$box xMax] + $halo + 1}]
        set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
    return [list [expr {double($x) / $::balance_dbu}] [expr {double($y) / $::balance_dbu}]]
}

proc delay_pin {iterm count} {
    lassign [[$iterm getInst] getLocation] x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set above [$iterm getNet]
    set held [$above isDoNotTouch]
    $above setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::balance_index]
        insert_buffer -buffer_cell $::env(SNN_CLOCK_DELAY_CELL) -load_pins [list $name] \
            -location [clear_location $x $y] -buffer_name clock_delay_$index -net_name clock_delay_net_$index
        [$iterm getNet] setSigType CLOCK
    }
    $above setDoNotTouch $held
}

proc delay_sinks {driver sinks count} {
    lassign [$driver getLocation] x y
    set names [lmap iterm $sinks { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::balance_index]
        insert_buffer -buffer_cell $::env(SNN_CLOCK_DELAY_CELL) -load_pins $names \
            -location [clear_location $x $y] -buffer_name clock_delay_$index -net_name clock_delay_net_$index
        [[lindex $sinks 0] getNet] setSigType CLOCK
    }
}

proc report_spread {nets tag} {
    set times {}
    dict for {name entry} [leaf_means $nets] {
        lassign $entry mean count
        lappend times {*}[lrepeat $count $mean]
    }
    set times [lsort -real $times]
    puts [format "top_clock_balance: %-8s %d registers, leaf means %.1f to %.1f ps, mean %.1f ps" $tag \
        [llength $times] [lindex $times 0] [lindex $times end] [mean $times]]
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# The cores' registers, one core insertion after their clock pins
proc core_target {} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
        lappend times [midway [get_pins [$inst getName]/clk]]
    }
    return [expr {[mean $times] + [core_clock_latency slow]}]
}

refresh
set nets [tree_walk]
report_spread $nets tree
set target [core_target]

# ----------------------------------------------------------------------------
# Deep gates
# ----------------------------------------------------------------------------
# The rows below are raised as a whole by delay ahead of their top tap, to
# the point where SNN_CLOCK_TARGET_PCT of their registers reach the target.
# A gated branch that such a raise would carry past the target hangs
# instead from an early tap of its row: a buffer beside the top tap on the
# same trunk net, ahead of the row's delay, from which the gate steps below
# raise it back to the target. This comes first, so that deep gates do not
# hold the cores back. Buffers left without a load go.
proc drop_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} return
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

proc early_tap {row} {
    set block [ord::get_db_block]
    set name clock_row_${row}_early
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return [[$inst findITerm Y] getNet] }
    set top [$block findInst clock_row_${row}_top]
    set master [$top getMaster]
    set input [[$top findITerm A] getNet]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $input setDoNotTouch $held
    lassign [$top getLocation] x y
    $inst setOrient [$top getOrient]
    $inst setLocation [expr {$x + 2 * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    return $net
}

# Gates whose branch holds a register on a chip port
source $::env(SNN_SCRIPTS)/top_port_skew.tcl
set ::port_insts [port_registers $block]
set ::port_gates {}
dict for {name entry} $nets {
    if {[dict get $entry gate] eq ""} continue
    foreach iterm [dict get $entry sinks] {
        if {[lsearch -exact $::port_insts [$iterm getInst]] >= 0} { dict set ::port_gates [dict get $entry gate] 1 }
    }
}
puts "top_clock_balance: [llength $::port_insts] port registers, gates of port banks: [lsort [dict keys $::port_gates]]"

set raise {}
dict for {row times} [grouped [top_only $nets] [leaf_means [top_only $nets]] row] {
    set point [percentile $times $::env(SNN_CLOCK_TARGET_PCT)]
    dict set raise $row [expr {max(0, int(floor(($target - $point) / $::env(SNN_CLOCK_DELAY_STEP)))) * $::env(SNN_CLOCK_DELAY_STEP)}]
}
set moved 0
set gate_means [grouped $nets [leaf_means $nets] gate]
dict for {gate times} $gate_means {
    if {$gate eq ""} continue
    set pin [[$block findInst $gate] findITerm CLK]
    set above [$pin getNet]
    set entry [dict get $nets [$above getName]]
    # A gate below another gate keeps its clock, and with it its function.
    if {[dict get $entry tap] ne "top" || [dict get $entry gate] ne ""} continue
    # A port bank stays on its row, where the port pass below can set it.
    if {[dict exists $::port_gates $gate]} continue
    set row [dict get $entry row]
    if {[mean $times] + [dict get $raise $row] - $target <= $tolerance} continue
    $pin disconnect
    $pin connect [early_tap $row]
    drop_unloaded $above
    incr moved
}
global_connect
refresh
set nets [tree_walk]
puts "top_clock_balance: $moved clock gates moved up to their row's early tap"

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
# Where a row's own tree is deeper than the target, every core driver is
# delayed alike, so that the cores stay equal.
set rows [grouped [top_only $nets] [leaf_means [top_only $nets]] row]
set excess [tcl::mathfunc::max {*}[lmap {row times} $rows { expr {[percentile $times $::env(SNN_CLOCK_TARGET_PCT)] - $target} }]]
if {$excess > $tolerance} {
    set count [expr {int(ceil($excess / $::env(SNN_CLOCK_DELAY_STEP)))}]
    foreach row [dict keys $rows] { delay_pin [[$block findInst clock_row_${row}_cores] findITerm A] $count }
    refresh
    set target [core_target]
    puts "top_clock_balance: $count delay cells ahead of every core driver"
}
puts [format "top_clock_balance: target %.1f ps, the cores' registers" $target]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Each row's tree is raised as a whole until its upper registers reach the
# target. The delay that this shows sets the step for the rest.
set step $::env(SNN_CLOCK_DELAY_STEP)
set before {}
set added {}
dict for {row times} $rows {
    set point [percentile $times $::env(SNN_CLOCK_TARGET_PCT)]
    dict set before $row [mean $times]
    set count [expr {int(floor(($target - $point) / $step))}]
    if {$count < 1} continue
    delay_pin [[$block findInst clock_row_${row}_top] findITerm A] $count
    dict set added $row $count
}
refresh
set nets [tree_walk]
set rows [grouped [top_only $nets] [leaf_means [top_only $nets]] row]
set steps {}
dict for {row count} $added {
    lappend steps [expr {([mean [dict get $rows $row]] - [dict get $before $row]) / $count}]
}
if {[llength $steps]} { set step [mean $steps] }
dict for {row times} $rows {
    puts [format "top_clock_balance: row %d, %d registers, %d delay cells, mean %.1f ps to %.1f ps" $row \
        [llength $times] [expr {[dict exists $added $row] ? [dict get $added $row] : 0}] [dict get $before $row] [mean $times]]
}
puts [format "top_clock_balance: %.1f ps a delay cell" $step]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Delay ahead of a gate raises its whole branch, and gives its enable the
# same time.
set count 0
dict for {gate times} [grouped $nets [leaf_means $nets] gate] {
    if {$gate eq ""} continue
    set cells [expr {int(floor(($target - [mean $times]) / $step))}]
    if {$cells < 1} continue
    delay_pin [[$block findInst $gate] findITerm CLK] $cells
    incr count $cells
}
puts "top_clock_balance: $count delay cells ahead of clock gates"

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# Leaf buffers still short of the target get their own delay. A leaf that a
# clock gate or a row tap drives directly stays with its branch. A leaf
# buffer that hangs from another leaf's net waits for the second pass, so
# that it sees the delay given to the leaf above it. Where a leaf's net also
# drives further buffers, the delay goes ahead of its registers alone, as
# ahead of the buffer it would also carry the registers below those buffers
# past the target.
set count 0
set nested_leaves {}
foreach pass {upper lower} {
    refresh
    set nets [tree_walk]
    dict for {name entry} [leaf_means $nets] {
        lassign $entry mean
        set driver [dict get $nets $name driver]
        if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_row_* [$driver getName]]} continue
        if {$pass eq "upper"} {
            set above [[$driver findITerm A] getNet]
            if {[dict exists $nets [$above getName]] && [llength [dict get $nets [$above getName] sinks]]} {
                dict set nested_leaves [$driver getName] 1
                continue
            }
        } elseif {![dict exists $nested_leaves [$driver getName]]} {
            continue
        }
        set shortfall [expr {$target - $mean}]
        set cells [expr {int(floor($shortfall / $step + 0.5))}]
        if {$shortfall < $tolerance || $cells < 1} continue
        set branches 0
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $::register_pins $iterm]} { incr branches }
        }
        if {$branches} {
            delay_sinks $driver [dict get $nets $name sinks] $cells
        } else {
            delay_pin [$driver findITerm A] $cells
        }
        incr count $cells
    }
}
puts "top_clock_balance: $count delay cells ahead of leaf buffers"

refresh
set nets [tree_walk]
report_spread $nets balanced

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival of the port's clock, so
# every register on a chip port is brought within SNN_PORT_CLOCK_WINDOW (ps)
# of that mean at SS and at FF. A late register moves up its leaf's buffer
# chain, never above a clock gate or a row tap, and an early one gets delay
# cells of its own. Hold repair follows in the post-CTS hook.
proc port_offsets {insts} {
    set offsets {}
    foreach clock {clk aclk} {
        foreach corner {slow fast} { dict set means $clock $corner [mean_clock_arrival $clock $corner] }
    }
    foreach inst $insts {
        set pin [get_pins [$inst getName]/CLK]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach clock {clk aclk} {
            if {![dict exists $found $clock]} continue
            set entry {}
            foreach corner {slow fast} {
                lappend entry [expr {[sta::time_sta_ui [dict get $found $clock $corner]] - [dict get $means $clock $corner]}]
            }
            dict set offsets $inst [list $clock {*}$entry]
        }
    }
    return $offsets
}

proc port_report {offsets tag} {
    set worst 0.0
    set over 0
    dict for {inst entry} $offsets {
        lassign $entry clock slow fast
        foreach offset [list $slow $fast] {
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        if {max(abs($slow), abs($fast)) > $::env(SNN_PORT_CLOCK_WINDOW)} { incr over }
    }
    puts [format "top_clock_balance: port registers %-8s %d, worst offset %+.1f ps, %d outside %s ps" $tag \
        [dict size $offsets] $worst $over $::env(SNN_PORT_CLOCK_WINDOW)]
}

proc leaf_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

set window $::env(SNN_PORT_CLOCK_WINDOW)
refresh
set offsets [port_offsets $::port_insts]
port_report $offsets tree

# Late registers up the tree builder's own buffers, one level a round.
# A move that leaves a register further from the mean is taken back, and
# buffers left without a load go only at the end.
set lifted 0
set emptied {}
for {set round 0} {$round < 3} {incr round} {
    set moves {}
    dict for {inst entry} $offsets {
        lassign $entry clock slow fast
        if {min($slow, $fast) <= $window} continue
        set iterm [$inst findITerm CLK]
        set driver [leaf_driver $iterm]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        set above [[$driver findITerm A] getNet]
        if {[$above isDoNotTouch]} continue
        set source [leaf_driver [$driver findITerm A]]
        if {$source eq "" || !([string match clkbuf_* [$source getName]] || [string match ICG* [[$source getMaster] getName]])} continue
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $above
        dict set moves $inst [list $net [expr {max(abs($slow), abs($fast))}]]
    }
    if {![dict size $moves]} break
    refresh
    set offsets [port_offsets $::port_insts]
    set kept 0
    dict for {inst move} $moves {
        lassign $move net before
        lassign [dict get $offsets $inst] clock slow fast
        if {max(abs($slow), abs($fast)) < $before} {
            incr kept
            lappend emptied [$net getName]
        } else {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $net
        }
    }
    incr lifted $kept
    refresh
    set offsets [port_offsets $::port_insts]
    if {!$kept} break
}
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unloaded $net }
}
refresh
set offsets [port_offsets $::port_insts]
puts "top_clock_balance: $lifted port register clock pins moved up the tree builder's buffers"
port_report $offsets lifted

# Early registers delayed, by leaf net, in the count that leaves the
# smaller worst offset over both corners. The count is taken at the
# nominal step and set again from what the first round gave.
set fast_step [expr {$step / 1.5}]
foreach pass {1 2} {
    set groups {}
    dict for {inst entry} $offsets {
        lassign $entry clock slow fast
        if {max($slow, $fast) >= -$window} continue
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set added 0
    dict for {net_name insts} $groups {
        set best 0
        set best_worst ""
        for {set cells 0} {$cells <= 8} {incr cells} {
            set worst 0.0
            foreach inst $insts {
                lassign [dict get $offsets $inst] clock slow fast
                set worst [expr {max($worst, abs($slow + $cells * $step), abs($fast + $cells * $fast_step))}]
            }
            if {$best_worst eq "" || $worst < $best_worst - 1.0} {
                set best $cells
                set best_worst $worst
            }
        }
        if {$best < 1} continue
        set sinks [lmap inst $insts { $inst findITerm CLK }]
        delay_sinks [leaf_driver [lindex $sinks 0]] $sinks $best
        incr added $best
    }
    refresh
    set offsets [port_offsets $::port_insts]
    puts "top_clock_balance: port pass $pass, $added delay cells ahead of [dict size $groups] early port leaves"
    port_report $offsets "pass$pass"
}
