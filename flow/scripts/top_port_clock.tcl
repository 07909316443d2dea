# ============================================================================
# top_port_clock.tcl
# Port register clocks and branch net layers on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/top_port_skew.tcl
source $::env(SNN_SCRIPTS)/top_port_window.tcl
source $::env(SNN_SCRIPTS)/eco_nets.tcl
source $::env(SNN_SCRIPTS)/eco_place.tcl
source $::env(SNN_SCRIPTS)/route_retry.tcl
source $::env(SNN_SCRIPTS)/eco_route.tcl
source $::env(SNN_SCRIPTS)/eco_skew.tcl
source /opt/signoff/sdc.tcl

set tag $::env(ECO_TAG)

# The moves below are chosen on the extracted arrivals, taken before any
# change. A net changed here is timed without wire, and placement
# estimates of clock nets read far later than their extraction, so no move
# is timed in this session. Setup, slew and hold are repaired afterwards on
# a fresh extraction (top_port_repair.tcl).
load_design $::env(PORT_CLOCK_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(PORT_CLOCK_SPEF)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
timing_summary port_clock_start

set ::clock_tree_built 1
lassign [::clock_arrival::measure clk] clock pins means
set registers [port_registers $block]
set window $::env(SNN_PORT_CLOCK_WINDOW)
set offsets [port_window_offsets $registers $means]
port_window_summary port_clock_before $offsets $window
port_window_summary port_clock_before $offsets $::env(SNN_PORT_SKEW_TOLERANCE)

set before     [net_signatures $block]
set footprints [eco_footprints $block]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------
# Driver instance of a net, or "" for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The net one level up the tree from a clock input: the input net of the
# buffer that drives it. Empty where that driver is a clock gate, a trunk
# buffer, a row tap or the aclk line, or where the net above is
# do-not-touch, so that a move never passes a gate or reaches the trunk.
proc lift_target {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    if {[regexp {^(clock_trunk|clock_row|aclk_line)} [$driver getName]]} { return "" }
    set up [[$driver findITerm A] getNet]
    if {$up eq "NULL" || [$up isDoNotTouch] || [$up getSigType] ne "CLOCK"} { return "" }
    return $up
}

# Clock inputs that a late register can lift, nearest first: the cell that
# drives its clock pin and each buffer above in turn. The register's own
# pin stays on its net, because a far pin has a buffer of its own for its
# slew, and a lift past that buffer put the pin over the slew limit.
proc lift_chain {clock_iterm} {
    set chain {}
    set iterm $clock_iterm
    while {[llength $chain] < 10} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set iterm [$driver findITerm A]
        lappend chain $iterm
    }
    return $chain
}

# Midway clk arrival (ps) at a pin, as {corner time ...}
proc midway {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} { return {} }
    return [dict map {corner time} [dict get $arrivals clk] { expr {$time * 1e12} }]
}

# Registers and clock gates clocked through a clock input (the instance
# names), through the gates too
proc clock_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
        set output [$inst findITerm Y]
        set found {}
    } elseif {[regexp {^ICG} $master]} {
        set output [$inst findITerm GCLK]
        set found [list [$inst getName]]
    } else {
        return [list [$inst getName]]
    }
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lappend found {*}[clock_sinks $load]
    }
    return $found
}

# Excess (ps) of an offset over the window
proc excess {offset window} { expr {max(0.0, abs($offset) - $window)} }

# Each register on a port path is brought towards SNN_PORT_CLOCK_WINDOW (ps)
# of the mean register arrival at SS and FF. A late register can lift one of
# its clock inputs (lift_chain) one net up the tree, past the buffer that
# drives it, and the lift is taken to gain what that buffer and its net cost
# now, from the buffer's input to the lifted input, at each corner. Of all
# such lifts, the one that takes most off the summed excess of the port
# registers below it over the window is made, and the offsets are predicted
# again, until no lift gains a picosecond. No lift may take a register or
# gate below it under zero setup slack on the paths that it captures, except
# paths from an input port (from_input), and at most PORT_CLOCK_NET_LIFTS
# inputs are lifted onto one net, so that its load stays near what the tree
# was built for. An early register then gets the delay cells, of
# SNN_CLOCK_DELAY_STEP (ps) at SS, that bring it nearest the mean, at most
# four and as many as the paths that it launches and the costly hold of the
# paths that it captures allow (costly_hold_slack in eco_skew.tcl, with
# SNN_ECO_HOLD_MARGIN kept). A buffer left without loads is taken out, and a
# clock gate that took lifted inputs is upsized.
proc worst_offset {corners} {
    set worst 0.0
    dict for {corner offset} $corners { if {abs($offset) > abs($worst)} { set worst $offset } }
    return $worst
}

# Arrivals of every clock input on the way up, taken before any change
proc pin_key {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
set arrival [dict create]
dict for {name corners} $offsets {
    foreach iterm [lift_chain [[$block findInst $name] findITerm CLK]] {
        dict set arrival [pin_key $iterm] [midway $iterm]
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
        dict set arrival [pin_key [$driver findITerm A]] [midway [$driver findITerm A]]
    }
}

# Setup slack (ps) of the paths that each register or gate captures and
# launches, before any change. A move that clocks a cell earlier takes its
# gain off what the cell captures, and one that clocks it later off what
# it launches, so that neither may fall below zero.
set capture_room [dict create]
set launch_room [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[[[$inst findITerm CLK] getNet] getSigType] ne "CLOCK"} continue
    set captured 1e9
    set launched 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {[$iterm isInputSignal]} {
            set captured [expr {min($captured, $slack)}]
        } elseif {[$iterm isOutputSignal]} {
            set launched [expr {min($launched, $slack)}]
        }
    }
    dict set capture_room [$inst getName] $captured
    dict set launch_room [$inst getName] $launched
}

# Whether the worst setup path into a cell starts at an input port. Such a
# path carries the hold cells that the port's minimum budget needed against
# the cell's late clock, and the repair after the moves takes off those that
# the earlier clock no longer needs, so it does not bound a lift. Taken on
# first use, which the wire changes of the moves leave as it was.
set input_captured [dict create]
proc from_input {name} {
    upvar #0 input_captured input_captured
    if {![dict exists $input_captured $name]} {
        set pins [get_pins -of_objects [get_cells $name] -filter "direction==input"]
        set path_ends [find_timing_paths -path_delay max -to $pins -group_path_count 1]
        set port 0
        if {[llength $path_ends]} { set port [get_property [get_property [lindex $path_ends 0] startpoint] is_port] }
        dict set input_captured $name $port
    }
    return [dict get $input_captured $name]
}

# Delay cells that each early register's captured paths allow, before any
# change
set hold_cells [dict create]
dict for {name corners} $offsets {
    if {[worst_offset $corners] >= -$window} continue
    dict set hold_cells $name [hold_cell_room $name $::env(SNN_ECO_HOLD_MARGIN) $::env(SNN_CLOCK_DELAY_STEP) {} 4]
}

set lifted_onto [dict create]
set emptied {}
set lifts 0
for {set round 1} {$round <= 400} {incr round} {
    set candidates [dict create]
    dict for {name corners} $offsets {
        if {abs([worst_offset $corners]) <= $window || [worst_offset $corners] < 0} continue
        set clock_iterm [[$block findInst $name] findITerm CLK]
        foreach iterm [lift_chain $clock_iterm] {
            set key [pin_key $iterm]
            if {[dict exists $candidates $key]} continue
            set up [lift_target $iterm]
            if {$up eq ""} continue
            if {[dict exists $lifted_onto [$up getName]] && [dict get $lifted_onto [$up getName]] >= $::env(PORT_CLOCK_NET_LIFTS)} continue
            set driver_key [pin_key [[net_driver [$iterm getNet]] findITerm A]]
            if {![dict exists $arrival $key] || ![dict exists $arrival $driver_key]} continue
            dict set candidates $key [list $iterm $up $driver_key]
        }
    }
    set best ""
    set best_gain 1.0
    dict for {key candidate} $candidates {
        lassign $candidate iterm up driver_key
        set here [dict get $arrival $key]
        set there [dict get $arrival $driver_key]
        set sinks [clock_sinks $iterm]
        set earlier [expr {[dict get $here slow] - [dict get $there slow]}]
        set blocked 0
        foreach sink $sinks {
            if {![dict exists $capture_room $sink] || [dict get $capture_room $sink] - $earlier >= 0} continue
            if {![from_input $sink]} { set blocked 1; break }
        }
        if {$blocked} continue
        set gain 0.0
        foreach sink $sinks {
            if {![dict exists $offsets $sink]} continue
            dict for {corner now} [dict get $offsets $sink] {
                set next [expr {$now - ([dict get $here $corner] - [dict get $there $corner])}]
                set gain [expr {$gain + [excess $now $window] - [excess $next $window]}]
            }
        }
        if {$gain > $best_gain} {
            set best $key
            set best_gain $gain
        }
    }
    if {$best eq ""} break
    lassign [dict get $candidates $best] iterm up driver_key
    set here [dict get $arrival $best]
    set there [dict get $arrival $driver_key]
    set earlier [expr {[dict get $here slow] - [dict get $there slow]}]
    foreach sink [clock_sinks $iterm] {
        if {[dict exists $capture_room $sink]} {
            dict set capture_room $sink [expr {[dict get $capture_room $sink] - $earlier}]
            dict set launch_room $sink [expr {[dict get $launch_room $sink] + $earlier}]
        }
    }
    set sinks [lmap sink [clock_sinks $iterm] { if {![dict exists $offsets $sink]} continue; set sink }]
    foreach sink $sinks {
        dict for {corner now} [dict get $offsets $sink] {
            dict set offsets $sink $corner [expr {$now - ([dict get $here $corner] - [dict get $there $corner])}]
        }
    }
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect $up
    dict incr lifted_onto [$up getName]
    dict set arrival $best $there
    lappend emptied $from
    incr lifts
    puts [format "%s: %s lifted from %s to %s, %d port registers below it, excess %.1f ps less" \
        $tag $best [$from getName] [$up getName] [llength $sinks] $best_gain]
}

# Early registers on one clock net that take the same count share a chain
set step $::env(SNN_CLOCK_DELAY_STEP)
set groups [dict create]
dict for {name corners} $offsets {
    set offset [worst_offset $corners]
    if {$offset >= -$window} continue
    set count [expr {min(4, int(round(-$offset / double($step))))}]
    if {[dict exists $launch_room $name]} {
        set count [expr {min($count, int(floor([dict get $launch_room $name] / double($step))))}]
    }
    if {![dict exists $hold_cells $name]} {
        dict set hold_cells $name [hold_cell_room $name $::env(SNN_ECO_HOLD_MARGIN) $step {} 4]
    }
    if {[dict get $hold_cells $name] < $count} {
        puts [format "%s: %s held to %d delay cells by hold" $tag $name [dict get $hold_cells $name]]
        set count [dict get $hold_cells $name]
    }
    if {$count < 1} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups "[$net getName] $count" $name
}
set delays 0
set index 0
dict for {key names} $groups {
    lassign $key net_name count
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [[$block findInst $name] getLocation] ix iy
        set x [expr {$x + double($ix) / $dbu / [llength $names]}]
        set y [expr {$y + double($iy) / $dbu / [llength $names]}]
    }
    incr index
    for {set i 1} {$i <= $count} {incr i} {
        insert_buffer -buffer_cell $::env(SNN_CLOCK_DELAY_CELL) -load_pins [lmap name $names { set name "$name/CLK" }] \
            -location [list $x $y] -buffer_name port_delay_${index}_$i -net_name port_delay_net_${index}_$i
    }
    incr delays $count
    puts [format "%s: %d delay cells ahead of %d early registers on %s" $tag $count [llength $names] $net_name]
    foreach name $names {
        dict set offsets $name slow [expr {[dict get $offsets $name slow] + $count * $step}]
        dict set offsets $name fast [expr {[dict get $offsets $name fast] + $count * $step / 1.5}]
    }
}

# A clock gate whose output net took lifted inputs drives them as ICGx3.
set resized 0
dict for {net_name count} $lifted_onto {
    set driver [net_driver [$block findNet $net_name]]
    if {$driver eq "" || ![regexp {^ICGx[12]_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> vt]} continue
    $driver swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$vt]
    incr resized
    puts "$tag: [$driver getName] made ICGx3 for the inputs lifted onto $net_name"
}

# Buffers whose every load was lifted away
set removed 0
foreach net $emptied {
    if {[catch {$net getName}]} continue
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$loads} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "$tag: $lifts clock inputs lifted, $delays delay cells, $resized clock gates upsized, $removed buffers left without loads removed"
port_window_summary port_clock_predicted $offsets $window
port_window_summary port_clock_predicted $offsets $::env(SNN_PORT_SKEW_TOLERANCE)

# ----------------------------------------------------------------------------
# Branch nets below the clock layers
# ----------------------------------------------------------------------------
# Wire length (dbu) of a net by routing layer
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return $lengths
}

# Share of a net's wire on the clock layers, and its length (dbu)
proc clock_layer_share {net} {
    set low  [[ord::get_db_block] getMinLayerForClock]
    set high [[ord::get_db_block] getMaxLayerForClock]
    set total 0
    set on 0
    dict for {layer length} [wire_lengths $net] {
        incr total $length
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level >= $low && $level <= $high} { incr on $length }
    }
    return [list [expr {$total ? double($on) / $total : 1.0}] $total]
}

# A clock net whose loads are all buffers or inverters: the global router
# keeps such a net on the clock layers.
proc branch_net {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} { return 0 }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}

# A branch net over PORT_CLOCK_BRANCH_LENGTH (um) that runs mostly below
# the clock layers loses its wire. One of its loads is disconnected and
# connected again, so that the global router routes it once more.
set branches {}
foreach net [$block getNets] {
    if {![branch_net $net]} continue
    lassign [clock_layer_share $net] share length
    if {$length < $::env(PORT_CLOCK_BRANCH_LENGTH) * $dbu || $share >= 0.5} continue
    puts [format "%s: branch net %s, %.0f%% of %.1f um on the clock layers" $tag [$net getName] \
        [expr {100.0 * $share}] [expr {double($length) / $dbu}]]
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
        break
    }
    lappend branches [$net getName]
}
puts "$tag: [llength $branches] branch nets routed again"

# ----------------------------------------------------------------------------
# Legalisation and routing
# ----------------------------------------------------------------------------
puts "$tag: [eco_legalise $block $footprints] new cells legalised"
set changed [destroy_changed_wires $block $before]
global_route -end_incremental {*}[eco_grt_args]
puts "$tag: $changed nets changed"

eco_route_changed $tag $::env(REPORTS_DIR)/$::env(PORT_CLOCK_DRC)

# Branch nets routed again, by layer
set low 0
foreach name $branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lassign [clock_layer_share $net] share length
    if {$share < 0.5} { incr low }
    puts [format "%s: branch net %s routed, %.0f%% of %.1f um on the clock layers" $tag $name \
        [expr {100.0 * $share}] [expr {double($length) / $dbu}]]
}
puts "$tag: [llength $branches] branch nets routed again, $low of them still mostly below the clock layers"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
