# ============================================================================
# check_floorplan.tcl
# Floorplan rules of snn_core and snn_array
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
# Core: standard cells, taps and macros over the core, as sign-off counts
# it. Above 65% placement starts to lose timing in legalization, and at
# freeze the figure must lie within 2 points of the 53% that sized the core.
# Top: standard cells and taps over the spine's rows, which global
# placement can only fill up to its target density.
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

if {$level eq "core"} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target 53%% at freeze)" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
    verdict utilization [expr {$utilization <= 65.0 && (!$freeze || abs($utilization - 53.0) <= 2.0)}] $detail
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set density [expr {[dict exists $settings PLACE_DENSITY] ? [dict get $settings PLACE_DENSITY] : "unset"}]
    set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
    set detail [format "%.1f%% of the rows (cells %.0f um2, rows %.0f um2, PLACE_DENSITY %s)" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $density]
    verdict utilization [expr {[string is double -strict $density] && $row_area > 0 && $utilization < 100.0 * $density}] $detail
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal port of the core has its pins on the east edge of the die,
# on M4 or M6. The supply pins are the grid's straps on the top supply layer.
# The top's grid also makes M7 and M8 pins where its straps meet the die's
# edge, so at the top only the M9 pins are required.
set die [$block getDieArea]
set supply_layer [dict get {core M6 top M9} $level]
set misplaced {}
set supplies {}
set supply_ports {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
        }
        if {![dict exists $layers $supply_layer] || ($level eq "core" && [dict size $layers] > 1)} {
            lappend supplies "[$bterm getName] ([dict keys $layers])"
        }
        dict set supply_ports [$bterm getName] $layers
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
verdict supply_pins [expr {[dict size $supply_ports] >= 2 && ![llength $supplies]}] \
    "[dict size $supply_ports] supply ports ([join [lmap {name layers} $supply_ports { string cat "$name $layers" }] {, }]), [llength $supplies] without pins on $supply_layer [join $supplies {, }]"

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
# top routes signals up to M7 and keeps M8 and M9 for its power grid.
set top_layer [dict get {core M6 top M7} $level]
set allowed [[$tech findLayer $top_layer] getRoutingLevel]
set supply_allowed [[$tech findLayer $supply_layer] getRoutingLevel]
set configured [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $allowed} { lappend above "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_allowed : $allowed}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend above "special wire [$net getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend above "wire [$net getName]"; break }
        }
    }
}
set above [lsort -unique $above]
verdict layers [expr {$configured eq $top_layer && ![llength $above]}] \
    "MAX_ROUTING_LAYER $configured (must be $top_layer), [llength $above] shapes above it or above $supply_layer for supplies [lrange $above 0 4]"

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

# The top's chains are stitched at placement, through the cores, so only
# the core's chains are followed here.
if {$level eq "core"} {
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
}

# ----------------------------------------------------------------------------
# Spine rows, keep-out and supplies
# ----------------------------------------------------------------------------
# pins_macros.tcl holds the cores' sites, the ports, the channels and the
# keep-out's own blockages. These rules hold what later stages build on:
# rows only in the spine and MACRO_ROWS_HALO_X clear of the cores, no row
# and no shape below M8 in the PLL keep-out, and every supply pin on a
# grid that reaches the top's pins.
if {$level eq "top"} {
    set axis [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set spine_x0 [$die xMin]
    set spine_x1 [$die xMax]
    set cores 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "snn_core"} continue
        incr cores
        set box [$inst getBBox]
        if {[$box xMax] < $axis} { set spine_x0 [expr {max($spine_x0, [$box xMax])}] }
        if {[$box xMin] > $axis} { set spine_x1 [expr {min($spine_x1, [$box xMin])}] }
    }

    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} { lappend keepouts $box }
    }

    # Rows
    set halo [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : "unset"}]
    set stray {}
    if {[string is double -strict $halo]} {
        set row_x0 [expr {$spine_x0 + round($halo * $dbu)}]
        set row_x1 [expr {$spine_x1 - round($halo * $dbu)}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $row_x0 || [$box xMax] > $row_x1} {
                lappend stray "[$row getName] (outside the spine's halo)"
            }
            foreach keepout $keepouts {
                if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
                    [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                    lappend stray "[$row getName] (in the keep-out)"
                }
            }
        }
    }
    verdict rows [expr {$cores == 8 && [string is double -strict $halo] && [llength [$block getRows]] && ![llength $stray]}] \
        "[llength [$block getRows]] rows, spine [expr {$spine_x0 / double($dbu)}] to [expr {$spine_x1 / double($dbu)}] um, MACRO_ROWS_HALO_X $halo, [llength $stray] astray [lrange $stray 0 3]"

    # Shapes below M8 in the keep-out
    set highest [[$tech findLayer M7] getRoutingLevel]
    set intruders {}
    foreach keepout $keepouts {
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax] ||
                        [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                        set layer [$via getBottomLayer]
                    } else {
                        set layer [$box getTechLayer]
                    }
                    if {[$layer getRoutingLevel] <= $highest} {
                        lappend intruders "[$net getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    set intruders [lsort -unique $intruders]
    verdict keepout [expr {[llength $keepouts] == 1 && ![llength $intruders]}] \
        "[llength $keepouts] keep-outs in the spine, [llength $intruders] supply shapes below M8 inside [lrange $intruders 0 3]"

    # Supplies
    set open_supply {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set grids {}
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} connected] || $connected != 1} {
            lappend grids "$net ($connected)"
        }
    }
    verdict supplies [expr {![llength $open_supply] && ![llength $grids]}] \
        "[llength $open_supply] supply pins on no supply net [lrange $open_supply 0 3], [expr {[llength $grids] ? "grids not connected: [join $grids {, }]" : "VDD and VSS grids connected"}]"
}

if {$failed} { error "check_floorplan: rules failed" }
puts "check_floorplan: all rules pass"
