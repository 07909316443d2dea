# ============================================================================
# check_floorplan.tcl
# Floorplan rules of the placed snn_core
# ============================================================================

# Settings come from the environment (CHECK_ODB or CHECK_DEF, CHECK_CONFIG,
# CHECK_LEVEL and CHECK_FREEZE), and any failed rule ends the run with an
# error.

set level $::env(CHECK_LEVEL)
if {$level ni {core top}} { error "check_floorplan: CHECK_LEVEL must be core or top" }
set freeze [expr {[info exists ::env(CHECK_FREEZE)] && $::env(CHECK_FREEZE)}]
set failed 0

proc verdict {rule ok detail} {
    global failed
    puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$ok} { set failed 1 }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
} else {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set lef $flow_home/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $lef/fakeram_256x64.lef
    read_lef $lef/fakeregfile_128x64.lef
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells, taps and macros over the core, as sign-off counts it.
# Above 65% placement starts to lose timing in legalization, and at freeze
# the figure must lie within 2 points of the 53% that sized the core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target 53%% at freeze)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
verdict utilization [expr {$utilization <= 65.0 && (!$freeze || abs($utilization - 53.0) <= 2.0)}] $detail

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal port of the core has its pins on the east edge of the die,
# on M4 or M6. The supply pins are the grid's straps on the top supply layer.
set die [$block getDieArea]
set supply_layer [dict get {core M6 top M9} $level]
set misplaced {}
set supplies {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} { lappend supplies [$bterm getName] }
            }
        }
        if {![llength [$bterm getBPins]]} { lappend supplies [$bterm getName] }
        continue
    }
    incr ports
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "[$bterm getName] (no pin)"; continue }
    foreach pin $pins {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            lappend misplaced "[$bterm getName] (unplaced)"
        }
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$level eq "core" && ([$box xMax] != [$die xMax] || $layer ni {M4 M6})} {
                lappend misplaced "[$bterm getName] ($layer at [expr {[$box xMax] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
            }
        }
    }
}
if {$level eq "core"} {
    verdict pins [expr {$ports && ![llength $misplaced]}] \
        "$ports ports, [llength $misplaced] off the east edge or off M4 and M6 [lrange $misplaced 0 4]"
}
set supplies [lsort -unique $supplies]
verdict supply_pins [expr {![llength $supplies]}] "[llength $supplies] supply ports without pins on $supply_layer $supplies"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A weight SRAM has its pins on its west side, so mirrored about the y axis
# they face the lane channel to its east.
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    return [expr {$sum / $count > $centre ? "east" : "west"}]
}

if {$level eq "core"} {
    set weights 0
    set membranes 0
    set wrong {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x64"} {
            incr weights
            if {[pin_side $inst] ne "east"} { lappend wrong "[$inst getName] ([$inst getOrient])" }
        } elseif {$master eq "fakeregfile_128x64"} {
            incr membranes
        }
    }
    verdict macros [expr {$weights == 8 && $membranes == 2 && ![llength $wrong]}] \
        "$weights weight and $membranes membrane SRAMs, [llength $wrong] weight SRAMs facing west [lrange $wrong 0 3]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The core routes signals up to M6, which also holds its supply pins. The
# top routes up to M7.
set top_layer [dict get {core M6 top M7} $level]
set allowed [[$tech findLayer $top_layer] getRoutingLevel]
set configured [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $allowed} { lappend above "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed} { lappend above "supply [$net getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed} { lappend above "wire [$net getName]"; break }
        }
    }
}
set above [lsort -unique $above]
verdict layers [expr {$configured eq $top_layer && ![llength $above]}] \
    "MAX_ROUTING_LAYER $configured (must be $top_layer), [llength $above] shapes above it [lrange $above 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain k starts at scan_in[k] and ends at scan_out[k] behind a lockup
# latch. Between two scan flops, QN reaches the next SI directly or through
# buffers and inverters.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
    return [regexp {^DLL} [[$inst getMaster] getName]]
}

# Scan inputs and the named output port reached from a net
proc scan_loads {net port} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend found $inst
            } elseif {[is_repeater $inst] || [is_lockup $inst]} {
                if {[is_lockup $inst]} { global lockups; incr lockups }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops [$inst getName]
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
verdict scan_flops [expr {[llength $scan_flops] && ![llength $plain_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

set chained {}
set chain_problems {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { incr chain_count }
}
for {set k 0} {$k < max(2, $chain_count)} {incr k} {
    set start [$block findBTerm scan_in\[$k\]]
    set end [$block findBTerm scan_out\[$k\]]
    if {$start eq "NULL" || $end eq "NULL"} {
        lappend chain_problems "chain $k has no scan_in\[$k\] or scan_out\[$k\] port"
        continue
    }
    set net [$start getNet]
    set length 0
    set lockups 0
    while 1 {
        set loads [scan_loads $net scan_out\[$k\]]
        if {[llength $loads] != 1} {
            lappend chain_problems "chain $k stops after $length flops with [llength $loads] next stages"
            break
        }
        set next [lindex $loads 0]
        if {$next eq "port"} {
            if {$lockups != 1} { lappend chain_problems "chain $k has $lockups lockup latches" }
            break
        }
        set lockups 0
        if {[$next getName] in $chained} {
            lappend chain_problems "chain $k reaches [$next getName] a second time"
            break
        }
        lappend chained [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    puts "check_floorplan: chain $k has $length flops"
}
set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
if {$chain_count != 2} { lappend chain_problems "$chain_count scan_in ports, expected 2" }
if {$unchained} { lappend chain_problems "$unchained scan flops on no chain" }
verdict scan [expr {![llength $chain_problems]}] \
    "[llength $chained] flops on $chain_count chains [join $chain_problems {, }]"

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The top keeps a ring of SNN_CORE_KEEPOUT um around each core free of
# standard cells. The rule fails while the top config does not set it.
if {$level eq "top"} {
    set cores {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "snn_core"} { lappend cores [$inst getBBox] }
    }
    if {![dict exists $settings SNN_CORE_KEEPOUT] || ![llength $cores]} {
        verdict keepout 0 "SNN_CORE_KEEPOUT is not set or no snn_core instance is placed"
    } else {
        set ring [expr {round([dict get $settings SNN_CORE_KEEPOUT] * $dbu)}]
        set intruders {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            foreach core_box $cores {
                if {[$box xMax] > [$core_box xMin] - $ring && [$box xMin] < [$core_box xMax] + $ring &&
                    [$box yMax] > [$core_box yMin] - $ring && [$box yMin] < [$core_box yMax] + $ring} {
                    lappend intruders [$inst getName]
                    break
                }
            }
        }
        verdict keepout [expr {![llength $intruders]}] \
            "[llength $cores] cores, [llength $intruders] cells within [dict get $settings SNN_CORE_KEEPOUT] um [lrange $intruders 0 4]"
    }
}

if {$failed} { error "check_floorplan: rules failed" }
puts "check_floorplan: all rules pass"
