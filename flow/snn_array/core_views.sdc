# ============================================================================
# core_views.sdc
# snn_core constraints for its abstract timing views
# ============================================================================

# write_timing_model folds the port driving cell into every arc, which makes
# the core look faster to the top than it is. The driving cell of the core's
# own constraints is therefore dropped while they are read for the views.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}

source $::env(SNN_ROOT)/flow/snn_core/snn_core_flow.sdc

rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
