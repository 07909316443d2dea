# ============================================================================
# top_post_global_route.tcl
# Clock offsets on routed wires, and stage figures
# ============================================================================

source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/top_clock_report.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl
source $::env(SNN_SCRIPTS)/eco_skew.tcl
source $::env(SNN_SCRIPTS)/top_port_skew.tcl
source $::env(SNN_SCRIPTS)/top_port_window.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------
# Guide length by layer over the nets that carry the trunk's routing rule
set lengths {}
set trunk_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    incr trunk_nets
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
}
puts "global_route: $trunk_nets trunk nets, guides [join [lmap {layer length} $lengths { format "%s %.0f um" $layer [expr {double($length) / $dbu}] }] {, }]"

# ----------------------------------------------------------------------------
# Clock offsets on routed wires
# ----------------------------------------------------------------------------
# The clock tree stage estimates every clock wire at one layer's RC. Routed,
# the double-width trunk on M7 is faster and the leaves on the lower layers
# slower, so the cores and aclk move off the registers they were balanced
# to. Delay cells ahead of every core driver, alike so that the cores stay
# equal, and at the aclk root take the count that leaves the smaller of the
# two corners' worst offsets, with each cell's delay as routed. The new
# nets are routed incrementally.
core_summary routed
crossing_summary routed

# Midway delay (ps) of a placed cell, by corner
proc cell_delay {name} {
    set input [clock_arrivals $name/A]
    set output [clock_arrivals $name/Y]
    set clock [lindex [dict keys $input] 0]
    return [dict map {corner time} [dict get $output $clock] { expr {$time - [dict get $input $clock $corner]} }]
}

# The count from -limit to limit that leaves the smallest worst offset
proc best_count {offsets delay limit} {
    set best 0
    set best_worst ""
    for {set count -$limit} {$count <= $limit} {incr count} {
        set worst 0.0
        foreach entry $offsets {
            dict for {corner offset} $entry {
                set worst [expr {max($worst, abs($offset + $count * [dict get $delay $corner]))}]
            }
        }
        if {$best_worst eq "" || $worst < $best_worst - 0.5} {
            set best $count
            set best_worst $worst
        }
    }
    return $best
}

set sample ""
foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} { set sample [$inst getName]; break }
}
set core_cell [cell_delay $sample]
set core_offsets [lmap {core corners} [core_offsets] { dict map {corner entry} $corners { lindex $entry 3 } }]
set core_count [expr {max(0, [best_count $core_offsets $core_cell 3])}]

set aclk_cells {}
foreach inst [$block getInsts] {
    if {[string match aclk_delay_* [$inst getName]]} { lappend aclk_cells $inst }
}
set aclk_cell [cell_delay [[lindex $aclk_cells 0] getName]]
set offsets [crossing_offsets aclk clk]
set aclk_offset [dict map {corner time} [dict get $offsets aclk] { expr {$time - [dict get $offsets clk $corner]} }]
set aclk_count [best_count [list $aclk_offset] $aclk_cell [llength $aclk_cells]]

global_route -start_incremental
set index 0
for {set i 0} {$i < $core_count} {incr i} {
    foreach inst [$block getInsts] {
        if {![regexp {^clock_row_\d+_cores$} [$inst getName]]} continue
        set pin [$inst findITerm A]
        set above [$pin getNet]
        $above setDoNotTouch 0
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::env(SNN_CLOCK_DELAY_CELL) -load_pins [list [$inst getName]/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_routed_delay_[incr index] -net_name clock_routed_delay_net_$index
        [$pin getNet] setSigType CLOCK
        $above setDoNotTouch 1
    }
}

# A positive count adds cells to the aclk chain, a negative one takes as
# many out of it.
if {$aclk_count > 0} {
    set loads {}
    foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lassign [[$iterm getInst] getLocation] x y
    }
    for {set i 0} {$i < $aclk_count} {incr i} {
        insert_buffer -buffer_cell $::env(SNN_ACLK_DELAY_CELL) -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name aclk_routed_delay_[incr index] -net_name aclk_routed_delay_net_$index
    }
}
for {set i 0} {$i < -$aclk_count} {incr i} {
    set inst [lindex $aclk_cells end-$i]
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}
detailed_placement
global_route -end_incremental {*}[eco_grt_args]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Routed wires move setup and hold well off their placement estimates, so
# timing is repaired here too, with the clock network held as the tree and
# its balance left it.
set ::clock_tree_built 1
set port_insts [port_registers $block]
# Port registers against the flow's window and sign-off's, 5% of the period
proc port_window_report {tag insts} {
    lassign [::clock_arrival::measure clk] clock pins means
    set offsets [port_window_offsets $insts $means]
    port_window_summary $tag $offsets $::env(SNN_PORT_CLOCK_WINDOW)
    port_window_summary $tag $offsets [expr {0.05 * [get_property [get_clocks clk] period]}]
}
port_window_report global_route_routed $port_insts
setup_clock_report global_route_routed 10

if {$::env(TOP_REPAIR_TIMING)} {
    global_route -start_incremental

    # Useful skew on the routed wires ahead of repair, where
    # TOP_GRT_USEFUL_SKEW is 1, bounded by the costly hold of the captured
    # paths (eco_skew.tcl). Port registers keep their clocks.
    if {$::env(TOP_GRT_USEFUL_SKEW)} {
        useful_skew global_route_skew $::env(TOP_GRT_SKEW_MARGIN) $::env(SNN_CLOCK_DELAY_CELL) \
            $::env(SNN_CLOCK_DELAY_STEP) 5 [lmap inst $port_insts { $inst getName }]
        timing_summary global_route_skew
        setup_clock_report global_route_skew 10
    }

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
    repair_timing_helper -setup
    repair_timing_helper -hold
    foreach inst $tree { $inst setDoNotTouch 0 }
    detailed_placement
    global_route -end_incremental {*}[eco_grt_args]
    estimate_parasitics -global_routing
}
write_guides $::env(RESULTS_DIR)/route.guide
puts [format "global_route: %d delay cells ahead of every core driver, %+d at the aclk root" $core_count $aclk_count]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Failing hold endpoints by cause at each corner, as the hold census
# names them
proc hold_failures {tag} {
    foreach corner {slow fast} {
        set counts {}
        set sums {}
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
            set cause [hold_cause $path]
            dict incr counts $cause
            dict set sums $cause [expr {([dict exists $sums $cause] ? [dict get $sums $cause] : 0.0) + [get_property $path slack]}]
        }
        dict for {cause count} $counts {
            puts [format "%s: %-4s hold misses, %5d endpoints, TNS %9.1f ps, %s" $tag $corner $count [dict get $sums $cause] $cause]
        }
    }
}

timing_summary global_route
port_window_report global_route $port_insts
setup_clock_report global_route 10
clock_summary global_route
clock_summary "global_route aclk" aclk
clock_slew_summary global_route
crossing_summary global_route
core_summary global_route
cell_summary global_route
hold_census global_route
hold_failures global_route
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
