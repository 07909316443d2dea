# ============================================================================
# handoff_spef.tcl
# Parasitics of a final database for hand-off
# ============================================================================

# Extraction rewrites the wires in memory, so the database is read here and
# never written back.
read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The platform's rules hold one model, index 0, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
