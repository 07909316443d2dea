# ============================================================================
# post_cts.tcl
# SRAM clocks, port budgets and repair after CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin gets a buffer of its own beside it, driven from the register
# leaf net whose buffer is nearest, so that the SRAM is clocked one stage
# after the flops around it. A 25 fF clock pin hung on a leaf net directly
# slowed that leaf by 170 ps, and a buffer beside the leaf buffer, driven
# from the level above, sat at the end of a long wire.
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            incr registers
        } elseif {[regexp {^BUF} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$out getNet]]
                }
            }
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

if {[info exists ::sram_clock_pins]} {
    set index 0
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin net_name
        set iterm [[$block findInst $inst_name] findITerm $pin]
        lassign [centre [$iterm getBBox]] x y
        set best ""
        foreach leaf [leaf_nets [$block findNet $net_name]] {
            set leaf_buffer [driver $leaf]
            if {$leaf_buffer eq ""} continue
            lassign [centre [$leaf_buffer getBBox]] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_buffer
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "post_cts: no register leaf below $net_name for $inst_name/$pin" }

        set leaf [[$best findITerm Y] getNet]
        set buffer [odb::dbInst_create $block [$best getMaster] sram_clkbuf_$index]
        set net [odb::dbNet_create $block sram_clknet_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set macro [[$block findInst $inst_name] getBBox]
        if {$x > ([$macro xMin] + [$macro xMax]) / 2} {
            set bx [expr {[$macro xMax] + 2500}]
        } else {
            set bx [expr {[$macro xMin] - 2500 - [[$best getMaster] getWidth]}]
        }
        $buffer setLocation $bx $y
        $buffer setPlacementStatus PLACED
        puts "post_cts: $inst_name/$pin on sram_clkbuf_$index below [$best getName]"
        incr index
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SNN_FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The membrane SRAM reads and writes a row in one cycle, and that loop is
# the setup path ending at wdata_in. Hold buffers must stay out of it, so
# the wdata_in nets and every net in their fan-in that a gate or the SRAM
# drives are kept from buffering. Hold padding then lands on the outputs of
# the lane-sum and forward registers.
proc fanin_nets {net seen} {
    upvar $seen visited
    if {[info exists visited([$net getName])]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} return
        set visited([$net getName]) 1
        $net setDoNotTouch 1
        if {[$master isBlock]} return
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { fanin_nets [$input getNet] visited }
        }
    }
}

array set loop_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach iterm [$inst getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
            fanin_nets [$iterm getNet] loop_nets
        }
    }
}
puts "post_cts: [array size loop_nets] nets of the membrane loop kept from hold buffering"

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
