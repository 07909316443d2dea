# ============================================================================
# config.mk
# Flow settings of the bad floorplan case
# ============================================================================

export DESIGN_NAME       = snn_core
export MAX_ROUTING_LAYER = M7
