# ============================================================================
# place_repair.tcl
# Setup repair on the placed, buffered netlist
# ============================================================================

# The floorplan's repair sees no wires and can only size and swap cells, so
# setup is repaired again here with placement parasitics and every move.
# Detailed placement legalizes the new cells afterwards.
estimate_parasitics -placement
repair_timing_helper -setup

# Repair buffers come without supply connections.
global_connect
