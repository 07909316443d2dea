# ============================================================================
# config.mk
# ORFS settings for the snn_array top level
# ============================================================================

# SNN_ROOT, TOP_VERILOG_FILES, TOP_ABSTRACT_DIR and DONT_USE_CELLS come from
# top.mk. DONT_USE_CELLS must stay on make's command line because the
# platform overwrites a value set here.

export PLATFORM        = asap7
export DESIGN_NAME     = snn_array
export DESIGN_NICKNAME = snn_array

export SNN_SCRIPTS     = $(SNN_ROOT)/flow/scripts
export TOP_FLOW_SDC    = $(SNN_ROOT)/flow/snn_array/snn_array_flow.sdc
export SDC_FILE        = $(TOP_FLOW_SDC)
export VERILOG_FILES   = $(TOP_VERILOG_FILES)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT

# The cores are black boxes with the views written by top.mk.
export ADDITIONAL_LEFS = $(TOP_ABSTRACT_DIR)/snn_core.lef
export ADDITIONAL_LIBS = $(TOP_ABSTRACT_DIR)/snn_core_slow.lib

# Synthesis maps at the slow corner, and later stages load the slow and
# fast corners together, each with the cores' view of the same corner.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_ABSTRACT_DIR)/snn_core_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_ABSTRACT_DIR)/snn_core_fast.lib

# M8 and M9 get a resistance for the power grid analysis.
export LAYER_PARASITICS_FILE = $(SNN_SCRIPTS)/top_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Every module keeps its hierarchy so that cells can be counted by unit.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
export ABC_CLOCK_PERIOD_IN_PS  = 889

# The stock half and full adders ripple slowly at the slow corner, so ABC
# maps adders from generic gates, as in the core, and Yosys runs no ABC of
# its own in coarse mapping.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the core abstract and these sizes (um), see
# top_geometry.tcl.
export TOP_SPINE_WIDTH    = 80
export TOP_CHANNEL_HEIGHT = 6
export TOP_KEEPOUT_SIZE   = 30

export PRE_FLOORPLAN_TCL   = $(SNN_SCRIPTS)/top_die.tcl
export FOOTPRINT_TCL       = $(SNN_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(SNN_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL         = $(SNN_SCRIPTS)/top_taps.tcl
export PDN_TCL             = $(SNN_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL  = $(SNN_SCRIPTS)/scan_swap.tcl

# Rows exist only in the spine and stop 2 um from the cores' port edges.
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60

# The evt_in and spk_out banks are set out beside their pins ahead of
# global placement, a register column every SNN_PORT_BANK_PITCH register
# widths on every other row within SNN_PORT_BANK_HEIGHT um of the south
# edge, and released after it.
export PRE_GLOBAL_PLACE_TCL  = $(SNN_SCRIPTS)/top_port_banks.tcl
export POST_GLOBAL_PLACE_TCL = $(SNN_SCRIPTS)/top_global_place_post.tcl
export SNN_PORT_BANK_PITCH   = 2
export SNN_PORT_BANK_HEIGHT  = 60

# The stock flow repairs no setup before the clock tree, but the spine's
# long wires need it. spk_out_ready gets a planned tree ahead of that
# repair, with leaves of at most SNN_READY_LEAF_LOADS loads and middle
# buffers of at most SNN_READY_MIDDLE_LOADS leaves.
export POST_RESIZE_TCL        = $(SNN_SCRIPTS)/top_place_repair.tcl
export SNN_READY_LEAF_LOADS   = 24
export SNN_READY_MIDDLE_LOADS = 6
export SNN_READY_LEAF_CELL    = BUFx6f_ASAP7_75t_SL
export SNN_READY_ROOT_CELL    = BUFx16f_ASAP7_75t_SL
