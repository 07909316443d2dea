# ============================================================================
# top_closing_extract.tcl
# Parasitics of a routed top for the closing ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF, as
# eco_extract.tcl does for the timing ECO. It reads EXTRACT_ODB and writes
# EXTRACT_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
