# ============================================================================
# snn_array_layout.sdc
# Flow constraints from the clock tree on
# ============================================================================

source $::env(SNN_ROOT)/flow/snn_array/snn_array_flow.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Sign-off times scan_en in scan shift only, with 40% of the 10 ns period
# as its input delay. At the mission period its tree cannot reach the
# southern cores' scan flops (-35.6 ps at placement, ideal clocks), and
# repair would only grow it, so from the clock tree on its setup is bounded
# by what the shift period leaves after the budget and the uncertainty.
# Hold keeps the flow's own check.
set_max_delay -from [get_ports scan_en] [expr {10000 - 4000 - 27}]
