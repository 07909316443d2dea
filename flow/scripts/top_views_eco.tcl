# ============================================================================
# top_views_eco.tcl
# Timing ECO of the routed top on the cores' sign-off views
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/top_clock_report.tcl
source $::env(SNN_SCRIPTS)/flat_names.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl

# The routed database as the router left it, timed on the views that
# sign-off reads (TOP_ABSTRACT_DIR of this stage), with the extracted
# parasitics of the other session for each corner. Nets that the repairs
# below change are timed on their placement estimates (eco_load in
# eco_swaps.tcl).
load_design 5_2_route_raw.odb 5_1_grt.sdc
escape_flat_names [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_views.spef
}
if {[env_var_equals SNN_ECO_ESTIMATE_CHANGED 1]} {
    est::set_parasitics_src placement
}
set block [ord::get_db_block]

timing_summary views_before
crossing_summary views_before
core_summary views_before
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# ----------------------------------------------------------------------------
# aclk root
# ----------------------------------------------------------------------------
# Extracted, the clk trunk reads slower than its estimate and the aclk chain
# faster, so the two clocks part again at the crossing registers. The chain
# at the aclk root takes the count of delay cells that leaves the smaller of
# the two corners' offsets, each cell timed as placed.
proc cell_delay {name} {
    set input [clock_arrivals $name/A]
    set output [clock_arrivals $name/Y]
    set clock [lindex [dict keys $input] 0]
    return [dict map {corner time} [dict get $output $clock] { expr {$time - [dict get $input $clock $corner]} }]
}

set aclk_cells {}
foreach inst [$block getInsts] {
    if {[string match aclk_*delay_* [$inst getName]]} { lappend aclk_cells $inst }
}
# A cell inside the chain, whose load is the next cell, gives the step. The
# last cell drives the aclk tree and is slower.
set sample [lindex $aclk_cells 0]
foreach inst $aclk_cells {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match aclk_*delay_* [[$iterm getInst] getName]]} { set sample $inst }
    }
}
set aclk_cell [cell_delay [$sample getName]]
puts [format "views_eco: aclk delay cell %.1f ps at SS and %.1f ps at FF" [dict get $aclk_cell slow] [dict get $aclk_cell fast]]
set offsets [crossing_offsets aclk clk]
set aclk_offset [dict map {corner time} [dict get $offsets aclk] { expr {$time - [dict get $offsets clk $corner]} }]
set aclk_count 0
set best ""
for {set count -[llength $aclk_cells]} {$count <= [llength $aclk_cells]} {incr count} {
    set worst 0.0
    dict for {corner offset} $aclk_offset {
        set worst [expr {max($worst, abs($offset + $count * [dict get $aclk_cell $corner]))}]
    }
    if {$best eq "" || $worst < $best - 0.5} {
        set best $worst
        set aclk_count $count
    }
}

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set dbu [$block getDbUnitsPerMicron]
if {$aclk_count > 0} {
    set loads {}
    foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lassign [[$iterm getInst] getLocation] x y
    }
    for {set i 1} {$i <= $aclk_count} {incr i} {
        insert_buffer -buffer_cell $::env(SNN_ACLK_DELAY_CELL) -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name aclk_views_delay_$i -net_name aclk_views_delay_net_$i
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
puts [format "views_eco: %+d delay cells at the aclk root" $aclk_count]
crossing_summary views_aclk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The clock network stays as the tree and its balance left it, and only new
# and resized cells move in legalisation.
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
# The routed database comes without the global router's state, and its
# callbacks crash OpenROAD on the first move that touches a net
# (GlobalRouter::addDirtyNet). An incremental global route is opened for
# repair and left open, since the fresh route after this stage routes every
# net again.
global_route -start_incremental

# Rebuffering can stop on a net whose global route reaches fewer pins than
# it has (RSZ-0074). What was repaired stays, and setup repair goes on
# without rebuffering.
if {[catch {repair_timing_helper -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)} message]} {
    puts "views_eco: setup repair stopped ($message), repaired again without rebuffering"
    repair_timing_helper -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffering
}

# Hold repair buffers a clock gate's enable only if the gate may be
# touched, and stopped otherwise (RSZ-3009, no loads), so the gates are
# free for it while the tree's buffers stay held.
foreach inst $tree {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
}
repair_timing_helper -hold
foreach inst $tree { $inst setDoNotTouch 0 }

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "views_eco: $added cells added"

# The figures below time new and changed nets on placement estimates, so
# they are a guide. The fresh route after this stage routes every net
# again, and the stages after it extract.
timing_summary views_after_repair
cell_summary views_after_repair
orfs_write_db $::env(RESULTS_DIR)/5_2_route_views.odb
