# ============================================================================
# post_global_route.tcl
# Loop release and stage figures after global routing
# ============================================================================

source $::env(SNN_SCRIPTS)/membrane_loop.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
membrane_loop_hold 0

timing_summary global_route
clock_summary global_route
cell_summary global_route
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
membrane_loop_report
