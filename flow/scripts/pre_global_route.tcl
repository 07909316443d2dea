# ============================================================================
# pre_global_route.tcl
# Membrane loop held through global-route repair
# ============================================================================

# The stock step repairs setup and hold in one call, so the loop nets stay
# held for both, and the tree stage's repair has to leave the loop with
# setup margin.
source $::env(SNN_SCRIPTS)/membrane_loop.tcl
membrane_loop_hold 1
