# ============================================================================
# core_rc.tcl
# Platform wire RC with clock wires on M5
# ============================================================================

# The platform estimates clock wires at about 51 ohm/um. The tree is routed
# on M4 to M6, and M5's 19 ohm/um stands for it from the tree on.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
