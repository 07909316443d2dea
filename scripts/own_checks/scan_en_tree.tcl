# ============================================================================
# scan_en_tree.tcl
# Routed scan enable tree of one level in scan shift
# ============================================================================

set odb_file $::env(CHECK_ODB)
set spef     $::env(CHECK_SPEF)

foreach file [list $odb_file $spef $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
    if {![file exists $file]} { error "scan_en_tree: no $file" }
}

# ----------------------------------------------------------------------------
# Design, corners and parasitics
# ----------------------------------------------------------------------------
source $::env(CHECK_LIBS)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $config([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $odb_file
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Paths from the port
# ----------------------------------------------------------------------------
# Every endpoint that scan_en reaches is a scan enable or a clock gate's
# test enable, or a core's scan_en pin at the top. Each figure is the data
# arrival after the port's own input delay, at the worst endpoint by slack.
set port [get_ports scan_en]
set input_delay {}
foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -from $port -path_delay $side -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} { error "scan_en_tree: no timed path from scan_en at $corner" }
    set worst [lindex $paths 0]
    set points [get_property $worst points]
    set start [get_property [lindex $points 0] arrival]
    set times [lmap path $paths { expr {[get_property [lindex [get_property $path points] end] arrival] - $start} }]
    set times [lsort -real $times]
    puts [format "scan_en_tree: %-4s %6d endpoints, tree delay %6.1f to %6.1f ps, worst %s slack %7.1f ps at %s" \
        $corner [llength $paths] [lindex $times 0] [lindex $times end] \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
}
