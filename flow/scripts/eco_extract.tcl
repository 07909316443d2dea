# ============================================================================
# eco_extract.tcl
# Parasitics of a routed block for the setup ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF. It reads the
# route stage's result, kept as 5_route_raw.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_raw.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
