# ============================================================================
# top_rc.tcl
# Layer parasitics of the top, M8 and M9 included
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and the power grid analysis
# then stops (PSM-0021). The values are those of the extraction rules. No
# signal uses either layer, so they get no capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
