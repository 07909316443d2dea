# ============================================================================
# top_cells.tcl
# snn_array cells, flops and area by unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# A unit is the top-level instance that holds a cell. Cells of snn_array's
# own body, port buffers included, count as "snn_array". Taps and other
# cells without a Liberty view, and the cores, are counted apart.
set sequential {}
foreach cell [all_registers -cells] { dict set sequential [get_property [get_property $cell liberty_cell] name] 1 }

set units {}
set flops {}
set area {}
set cores 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr cores; continue }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} { incr physical; continue }
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "snn_array"}]
    dict incr units $unit
    dict incr flops $unit [dict exists $sequential [$master getName]]
    if {![dict exists $area $unit]} { dict set area $unit 0.0 }
    dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

if {$cores != 8} { error "top_cells: $cores cores in the design, expected 8" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [file join $::env(REPORTS_DIR) $::env(TOP_STAGE)_cells.rpt]
set file [open $report w]
set total 0
set total_flops 0
set total_area 0.0
set line [format "%-16s %8s %8s %12s" unit cells flops "area (um2)"]
puts $file $line
puts $line
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    set flop_count [dict get $flops $unit]
    set line [format "%-16s %8d %8d %12.1f" $unit $count $flop_count [dict get $area $unit]]
    puts $file $line
    puts $line
    incr total $count
    incr total_flops $flop_count
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
set line [format "%-16s %8d %8d %12.1f" total $total $total_flops $total_area]
puts $file $line
puts $line

set plan $::env(TOP_PLAN_CELLS)
set line [format "top cells %d against the plan's %d (%.2f times), %d cores, %d cells without Liberty" \
    $total $plan [expr {double($total) / $plan}] $cores $physical]
puts $file $line
puts $line
close $file
