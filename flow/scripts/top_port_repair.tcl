# ============================================================================
# top_port_repair.tcl
# Setup, slew and hold on the routed top after its clock moves
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/timing_summary.tcl
source $::env(SNN_SCRIPTS)/top_port_skew.tcl
source $::env(SNN_SCRIPTS)/top_port_window.tcl
source $::env(SNN_SCRIPTS)/eco_swaps.tcl
source $::env(SNN_SCRIPTS)/eco_skew.tcl
source $::env(SNN_SCRIPTS)/eco_port_hold.tcl
source $::env(SNN_SCRIPTS)/eco_nets.tcl
source $::env(SNN_SCRIPTS)/eco_place.tcl
source $::env(SNN_SCRIPTS)/eco_hold_cells.tcl
source $::env(SNN_SCRIPTS)/route_retry.tcl
source $::env(SNN_SCRIPTS)/eco_route.tcl
source /opt/signoff/sdc.tcl

set tag $::env(ECO_TAG)

# Read with parasitics extracted after the clock moves. A net that a
# resizer command changes after read_spef is timed on its pins alone,
# without wire, unless the parasitics source is set. With the source set
# to placement, every repair below, hold repair among them, times the nets
# that it and the repairs before it changed on their placement estimates.
load_design $::env(PORT_REPAIR_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(PORT_REPAIR_SPEF)
}
est::set_parasitics_src placement
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
timing_summary port_repair_start

set ::clock_tree_built 1
lassign [::clock_arrival::measure clk] clock pins means
set offsets [port_window_offsets [port_registers $block] $means]
port_window_summary port_repair_start $offsets $::env(SNN_PORT_CLOCK_WINDOW)
port_window_summary port_repair_start $offsets $::env(SNN_PORT_SKEW_TOLERANCE)

set before     [net_signatures $block]
set footprints [eco_footprints $block]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup, slew and hold
# ----------------------------------------------------------------------------
# Slew on the extracted wires first, which also sets the estimator up.
# Hold cells that the clock moves left needless on paths that miss setup
# go next, as in the hold recovery stage, and then setup and hold are
# repaired as in the electrical ECO, with the clk port registers kept out
# of the useful skew, so that they stay in the window.
repair_design -slew_margin $::env(SNN_ECO_SLEW_MARGIN) -verbose
timing_summary port_repair_slew
remove_needless_hold_cells $tag $::env(RECOVERY_SETUP_TARGET) $::env(RECOVERY_HOLD_MARGIN)
timing_summary port_repair_hold_cells
swap_failing_paths $::env(ECO_SETUP_MARGIN) $tag
sta::delays_invalid
useful_skew $tag $::env(ECO_SETUP_MARGIN) $::env(SNN_CLOCK_DELAY_CELL) $::env(SNN_CLOCK_DELAY_STEP) 5 [dict keys $offsets]
timing_summary port_repair_setup

repair_design -slew_margin $::env(SNN_ECO_SLEW_MARGIN) -verbose
timing_summary port_repair_design

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(SNN_ECO_HOLD_MARGIN) -verbose
repair_port_hold $tag $::env(SNN_ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_R 23
timing_summary port_repair_hold

# ----------------------------------------------------------------------------
# Legalisation and routing
# ----------------------------------------------------------------------------
puts "$tag: [eco_legalise $block $footprints] new or resized cells legalised"
set changed [destroy_changed_wires $block $before]
global_route -end_incremental {*}[eco_grt_args]
puts "$tag: $changed nets changed"

eco_route_changed $tag $::env(REPORTS_DIR)/$::env(PORT_REPAIR_DRC)

timing_summary port_repair_routed
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
