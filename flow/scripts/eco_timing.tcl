# ============================================================================
# eco_timing.tcl
# Setup ECO on a routed block by footprint-equal swaps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl

# ECO_TAG names the stage in the log, and ECO_SETUP_MARGIN (ps) is the slack
# under which a path's cells move to SLVT. The routed and filled database of
# the route stage is read as it was kept.
set tag $::env(ECO_TAG)
eco_load 5_route_raw.odb
timing_summary eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set swapped [swap_failing_paths $::env(ECO_SETUP_MARGIN) $tag]

timing_summary eco_after
cell_summary eco_after
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

if {![design_is_routed]} { error "$tag: design has unrouted nets" }

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Extraction reorders every net's wires, which drops the router's patches
# and chains its zero-extension stubs onto the segment before them, so that
# KLayout draws them short in the GDS. It therefore runs in a session of its
# own, and the database written here is a fresh copy of the routed one with
# the swaps made again, so that nothing this session does to wires reaches
# it.
set result [odb::dbDatabase_create]
$result setHierarchy [[ord::get_db] hasHierarchy]
odb::read_db $result $::env(RESULTS_DIR)/5_route_raw.odb
set result_block [[$result getChip] getBlock]
dict for {name master} $swapped {
    [$result_block findInst $name] swapMaster [$result findMaster $master]
}

set differ 0
foreach inst [[ord::get_db_block] getInsts] {
    set copy [$result_block findInst [$inst getName]]
    if {$copy eq "NULL" || [[$copy getMaster] getName] ne [[$inst getMaster] getName]} { incr differ }
}
if {$differ} { error "$tag: $differ instances differ between the timed and the written database" }
puts "$tag: [dict size $swapped] swaps written on the routed database"
odb::write_db $result $::env(RESULTS_DIR)/5_route.odb
