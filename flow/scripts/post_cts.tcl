# ============================================================================
# post_cts.tcl
# Clock balance, chain order, port budgets and repair
# ============================================================================

source $::env(SNN_SCRIPTS)/clock_balance.tcl
source $::env(SNN_SCRIPTS)/scan_reorder.tcl
source $::env(SNN_SCRIPTS)/membrane_loop.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SNN_FLOW_SDC)
estimate_parasitics -placement
timing_summary tree
clock_summary tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup first, with the membrane loop free, then hold with the loop held.
repair_design_helper
repair_timing_helper -setup
membrane_loop_hold 1
repair_timing_helper -hold
membrane_loop_hold 0

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SLVT
# ----------------------------------------------------------------------------
# Synthesis maps to LVT and RVT only, and the database it writes carries
# only their LEF, so SLVT would stay out of every later repair. Its LEF
# joins the database here, and repair may use it from global routing on,
# within the dont-use list.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The stage report above was taken before this hook, so the repaired
# figures are printed here for each corner.
timing_summary post_cts
clock_summary post_cts
cell_summary post_cts
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
membrane_loop_report
