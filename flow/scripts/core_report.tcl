# ============================================================================
# core_report.tcl
# Cell counts by unit, Vt mix, outline and slack
# ============================================================================

# Runs under the ORFS environment (make run RUN_SCRIPT=...) on the database
# named by STAGE_ODB.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
read_sdc $::env(SNN_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells by unit and threshold voltage
# ----------------------------------------------------------------------------
set units {}
set flavours {}
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} { set unit "(core top)" }
    set unit [string map {\\ ""} $unit]
    dict incr units $unit
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}

puts "\nCells by unit"
foreach unit [lsort [dict keys $units]] {
    puts [format "  %-40s %7d" $unit [dict get $units $unit]]
}
puts [format "  %-40s %7d" total $cells]

puts "\nThreshold voltage mix"
foreach flavour {L R SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts [format "  %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------------
# Outline at 53% utilization
# ----------------------------------------------------------------------------
# Cells and macros over the core area, at a width of 1.4 times the height,
# rounded up to the 2.16 um grid of the floorplan.
set grid 2.16
set core_area [expr {($cell_area + $macro_area) / 0.53}]
set width  [expr {ceil(sqrt($core_area * 1.4) / $grid) * $grid}]
set height [expr {ceil($core_area / $width / $grid) * $grid}]
set core [$block getCoreArea]
puts "\nArea"
puts [format "  standard cells %9.1f um2" $cell_area]
puts [format "  macros         %9.1f um2" $macro_area]
if {[$core dx] > 0} {
    set current [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    puts [format "  core           %9.1f um2, utilization %.1f%%" $current [expr {100.0 * ($cell_area + $macro_area) / $current}]]
}
puts [format "  core at 53%%    %.3f x %.3f um" $width $height]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
if {[$core dx] > 0 && [[lindex [$block getInsts] 0] isPlaced]} {
    estimate_parasitics -placement
}
# Setup binds at the slow corner and hold at the fast one.
puts "\nSlack"
puts [format "  setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "  hold  WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
