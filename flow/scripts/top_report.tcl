# ============================================================================
# top_report.tcl
# Placed snn_array: slow-corner timing, spine use, congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(SNN_SCRIPTS)/top_geometry.tcl

set block  [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 3_top_report.rpt] w]

proc note {file text} {
    puts $file $text
    puts $text
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set wns [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
note $report [format "slow setup: WNS %.1f ps, TNS %.1f ps" $wns $tns]
note $report [format "fast hold: worst slack %.1f ps (ideal clocks, before repair)" $hold]

# Failing endpoints by unit, from the destination's top-level instance
set failing {}
set worst {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    set name [get_full_name $pin]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "ports"}]
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
}
note $report [format "%-16s %10s %12s" unit failing "worst (ps)"]
foreach unit [lsort [dict keys $failing]] {
    note $report [format "%-16s %10d %12.1f" $unit [dict get $failing $unit] [dict get $worst $unit]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > [file join $::env(REPORTS_DIR) 3_top_paths.rpt]
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Spine use
# ----------------------------------------------------------------------------
# Rows exist only in the spine, so the row area is the spine's placeable
# area. Taps and endcaps are counted apart from the logic.
set dbu2 [expr {double($dbu) * $dbu}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu2}]
}
set logic_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    if {[string match TAPCELL* [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
note $report [format "spine rows %.0f um2, logic %.0f um2 (%.1f%%), taps and endcaps %.0f um2 (%.1f%%)" \
    $row_area $logic_area [expr {100.0 * $logic_area / $row_area}] \
    $physical_area [expr {100.0 * $physical_area / $row_area}]]

# The spine in four bands, south to north, one for each row of cores
for {set row 4} {$row >= 1} {incr row -1} {
    set y0 [expr {(4 - $row) * $row_pitch}]
    set y1 [expr {$y0 + $row_pitch}]
    set band 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        if {$y < $y0 || $y >= $y1} continue
        set band [expr {$band + [$master getWidth] * double([$master getHeight]) / $dbu2}]
    }
    set rows 0.0
    foreach row_object [$block getRows] {
        set box [$row_object getBBox]
        if {[$box yMin] < $y0 || [$box yMin] >= $y1} continue
        set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu2}]
    }
    note $report [format "spine beside row %d: %.1f%% of %.0f um2" $row [expr {100.0 * $band / $rows}] $rows]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A global route of the placed design, kept out of the database, shows
# where the spine's tracks run short before the tree and repair add cells.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $::env(REPORTS_DIR) 3_top_congestion.rpt]

close $report
