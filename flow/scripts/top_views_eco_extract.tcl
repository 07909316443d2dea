# ============================================================================
# top_views_eco_extract.tcl
# Parasitics of the routed top for the views ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SNN_SCRIPTS)/flat_names.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
escape_flat_names [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_views.spef
