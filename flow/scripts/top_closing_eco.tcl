# ============================================================================
# top_closing_eco.tcl
# Closing ECO of the routed top
# ============================================================================

# This stage, which is not part of the build, works on parasitics extracted
# from the timing ECO's result (top_closing_extract.tcl). Threshold-voltage swaps keep every
# wire, so they are timed exactly and come first. The changes that move
# wires are kept short, because their nets are timed without wire until
# the final extraction: clock pins move at most SNN_PORT_MOVE_LIMIT (um),
# and hold buffers go in only where swaps could not fix a path, since full
# repair on unwired nets reads far better than the extracted result.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl
source $::env(SNN_SCRIPTS)/eco_nets.tcl
source $::env(SNN_SCRIPTS)/eco_port_hold.tcl
source $::env(SNN_SCRIPTS)/top_port_skew.tcl
source $::env(SNN_SCRIPTS)/route_retry.tcl
source /opt/signoff/sdc.tcl

set tag $::env(ECO_TAG)

load_design 5_route_timing_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_closing.spef
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# The flow's own stages bar these cells; a script of its own must say so.
set_dont_use $::env(DONT_USE_CELLS)
timing_summary closing_start

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The nets above a clock pin, nearest first, each with the arrival (ps) at
# its driver's output: up through buffers, and never past a clock gate, so
# that a register stays behind its gate.
proc clock_ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set upper [output_iterm $net]
        if {$upper eq ""} break
        set arrival [clk_arrival [$upper getInst] [[$upper getMTerm] getName]]
        if {$arrival eq ""} break
        lappend found [list $net $arrival [$upper getInst]]
    }
    return $found
}

proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set ::max_move_um $::env(SNN_PORT_MOVE_LIMIT)

# Each late port register moves up its branch, behind its gate, to the net
# whose driver's arrival brings it nearest the mean. Where that is not
# enough, its clock gate moves up the gate's own branch, provided the other
# port registers behind the gate stay within the tolerance. Each early one
# gets delay cells ahead of its clock pin. Arrivals are estimated from the
# drivers' arrivals before the move; sign-off measures the result.
proc repair_port_skew {tag registers tolerance cell step} {
    lassign [port_skew_summary ${tag}_before $registers $tolerance] arrivals mean
    set block [ord::get_db_block]
    set moves 0
    set delays 0
    set gates_moved {}
    # Offsets of the port registers behind each clock gate
    set behind [dict create]
    dict for {name arrival} $arrivals {
        set gate [gate_of [[$block findInst $name] findITerm CLK]]
        if {$gate ne ""} { dict lappend behind [$gate getName] [expr {$arrival - $mean}] }
    }
    dict for {name arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $tolerance} continue
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        if {$offset > 0} {
            # Register up its own branch
            set current [output_iterm [$clock_pin getNet]]
            set here [clk_arrival [$current getInst] [[$current getMTerm] getName]]
            set best ""
            set best_offset $offset
            foreach ancestor [clock_ancestors $clock_pin] {
                lassign $ancestor net at driver
                if {[distance_um $inst $driver] > $::max_move_um} continue
                set estimate [expr {$offset - ($here - $at)}]
                if {abs($estimate) < abs($best_offset)} {
                    set best $ancestor
                    set best_offset $estimate
                }
            }
            if {$best ne ""} {
                lassign $best net at driver
                $clock_pin disconnect
                $clock_pin connect $net
                incr moves
                puts [format "%s: %s %+.1f ps, clock pin to %s (%.1f um away), %+.1f ps estimated" \
                    $tag $name $offset [$net getName] [distance_um $inst $driver] $best_offset]
                set offset $best_offset
            }
            # Then its gate, once
            set gate [gate_of [$inst findITerm CLK]]
            if {$offset > $tolerance && $gate ne "" && [$gate getName] ni $gates_moved} {
                set gate_pin [$gate findITerm CLK]
                set current [output_iterm [$gate_pin getNet]]
                set here [clk_arrival [$current getInst] [[$current getMTerm] getName]]
                set least [tcl::mathfunc::min {*}[dict get $behind [$gate getName]]]
                set best ""
                set best_offset $offset
                foreach ancestor [clock_ancestors $gate_pin] {
                    lassign $ancestor net at driver
                    if {[distance_um $gate $driver] > $::max_move_um} continue
                    set gain [expr {$here - $at}]
                    set estimate [expr {$offset - $gain}]
                    if {$least - $gain < -$tolerance} continue
                    if {abs($estimate) < abs($best_offset)} {
                        set best $ancestor
                        set best_offset $estimate
                    }
                }
                if {$best ne ""} {
                    lassign $best net at driver
                    $gate_pin disconnect
                    $gate_pin connect $net
                    lappend gates_moved [$gate getName]
                    incr moves
                    puts [format "%s: gate %s of %s, clock pin to %s (%.1f um away), %+.1f ps estimated" \
                        $tag [$gate getName] $name [$net getName] [distance_um $gate $driver] $best_offset]
                }
            }
        } else {
            set count [expr {int(round(-$offset / double($step)))}]
            if {$count < 1} continue
            lassign [$inst getLocation] x y
            for {set i 1} {$i <= $count} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] \
                    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                                   [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
                    -buffer_name port_skew_delay_${delays}_$i -net_name port_skew_net_${delays}_$i
            }
            incr delays
            puts [format "%s: %s %+.1f ps, %d delay cells" $tag $name $offset $count]
        }
    }
    puts "$tag: $moves clock pins moved, $delays registers delayed"
    port_skew_summary ${tag}_after $registers $tolerance
}

# The clock gate a clock pin sits behind, through buffers, or ""
proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# One step slower: SLVT to LVT, LVT to RVT
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} { return "" }
    set slower [[ord::get_db] findMaster $stem[expr {$vt eq "SL" ? "L" : "R"}]]
    return [expr {$slower eq "NULL" ? "" : $slower}]
}

# Hold paths under margin (ps) get one cell a round moved one step slower:
# the cell of the path, between its registers, with the most setup slack,
# provided that slack exceeds guard (ps). Returns the number of swaps.
proc swap_hold_paths {margin guard tag} {
    set swaps 0
    for {set round 1} {$round <= 20} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} break
        # The paths are expanded before any setup slack is asked for,
        # because that search leaves the path ends stale (signal 11 in
        # PathExpanded::expand).
        set paths {}
        foreach path_end $path_ends {
            lappend paths [lmap point [lrange [get_property $path_end points] 1 end-1] {
                get_property $point pin
            }]
        }
        set chosen [dict create]
        foreach pins $paths {
            set best ""
            set best_slack $guard
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[dict exists $chosen [$inst getName]]} continue
                if {[slower_master [$inst getMaster]] eq ""} continue
                set slack [sta::time_sta_ui [get_property $pin slack_max]]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best ne ""} { dict set chosen [$best getName] $best }
        }
        dict for {name inst} $chosen { $inst swapMaster [slower_master [$inst getMaster]] }
        sta::delays_invalid
        incr swaps [dict size $chosen]
        puts "$tag: hold round $round, [llength $path_ends] endpoints under $margin ps, [dict size $chosen] cells slower"
        if {![dict size $chosen]} break
    }
    puts "$tag: $swaps threshold-voltage steps for hold"
    return $swaps
}

# Setup and hold on the extracted parasitics, before any wire changes.
# After swapMaster the incremental update leaves required times stale, so
# timing is invalidated after each batch of swaps.
swap_failing_paths $::env(ECO_SETUP_MARGIN) ${tag}_exact
sta::delays_invalid
swap_hold_paths $::env(SNN_ECO_HOLD_MARGIN) $::env(SNN_HOLD_SWAP_GUARD) ${tag}_exact
timing_summary closing_swaps

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set before [net_signatures $block]
remove_fillers
set masters [dict create]
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
foreach inst [$block getInsts] { dict set masters [$inst getName] [footprint $inst] }
global_route -start_incremental

set registers [port_registers $block]
repair_port_skew $tag $registers $::env(SNN_PORT_SKEW_TOLERANCE) \
    $::env(SNN_CLOCK_DELAY_CELL) $::env(SNN_CLOCK_DELAY_STEP)

# Slew: the wire buffers that the timing ECO's slew repair made of hold
# cells (its session had not barred them) become buffers of the same
# threshold voltage.
set resized 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *wire* [$inst getName]]} continue
    if {![regexp {^HB\d+xp67_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt]
    incr resized
}
puts "$tag: $resized wire buffers of hold cells made BUFx4f"
repair_design -slew_margin $::env(SNN_ECO_SLEW_MARGIN) -verbose
timing_summary closing_design

# Setup by SLVT swaps only: sizing and buffering on unwired nets were
# optimistic in the first run.
swap_failing_paths $::env(ECO_SETUP_MARGIN) $tag
sta::delays_invalid
timing_summary closing_setup

# Hold, with the hold cells (HB*xp67, barred by the platform's *xp*)
# freed, only where the swaps left a path short
swap_hold_paths $::env(SNN_ECO_HOLD_MARGIN) $::env(SNN_HOLD_SWAP_GUARD) $tag
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(SNN_ECO_HOLD_MARGIN) -verbose
repair_port_hold $tag $::env(SNN_ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_R 23
timing_summary closing_hold
port_skew_summary ${tag}_end $registers $::env(SNN_PORT_SKEW_TOLERANCE)

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# As in the timing ECO: cells whose footprint is unchanged are held, new and
# resized ones are legalised with a site of padding on either side.
set unchanged {}
set placed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst]} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    } else {
        dpl::set_padding_inst $inst 1 1
        incr placed
    }
}
puts "$tag: $placed new or resized cells legalised"
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
filler_placement $::env(FILL_CELLS)
set changed [destroy_changed_wires $block $before]
global_route -end_incremental
puts "$tag: $changed nets changed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Routed afresh from a full global route: on the top, routes of the changed
# nets alone stopped on pins without an access point in every attempt.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "$tag: full reroute, wires of $destroyed nets destroyed"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_closing.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_closing.rpt -verbose 1]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[env_var_exists_and_non_empty $var]} { lappend route_args $flag $::env($var) }
}
set access_args {}
foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $var]} { lappend access_args $flag $::env($var) }
}
log_cmd pin_access {*}$access_args
route_retry $tag $route_args
if {![design_is_routed]} { error "$tag: design has unrouted nets" }

# The changed nets are timed without wire here; the final stage extracts
# again.
timing_summary closing_eco
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
