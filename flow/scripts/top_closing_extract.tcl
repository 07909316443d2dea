# ============================================================================
# top_closing_extract.tcl
# Parasitics of the timing ECO's result for the closing ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF, as
# eco_extract.tcl does for the timing ECO. It reads the timing ECO's
# result, kept as 5_route_timing_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_timing_eco.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_closing.spef
