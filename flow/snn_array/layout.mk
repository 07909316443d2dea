# ============================================================================
# layout.mk
# snn_array ORFS settings from clock tree to GDS
# ============================================================================

# The stages up to placement read config.mk alone. This file adds what the
# later stages need, so that a change here reruns the flow from the clock
# tree and no earlier. TOP_CORE_GDS comes from top.mk.
include $(SNN_ROOT)/flow/snn_array/config.mk

# From the tree on, scan enable is left to slew and load repair.
export TOP_FLOW_SDC = $(SNN_ROOT)/flow/snn_array/snn_array_layout.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# BUFx12 tree buffers, and the wire RC of M5 for clock nets in every stage
# that estimates parasitics, as in the core. In the clock tree stage the
# pre-CTS hook takes the RC of the top layer of SNN_CLOCK_TRUNK_LAYERS.
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(SNN_SCRIPTS)/core_rc.tcl

# The pre-CTS hook builds the clk trunk up the spine with a tap for each
# core row and equal stubs to its two cores, hangs the top's registers and
# clock gates from the row taps, and names the nets that the tree builder
# may work on. Trunk buffers stand at most SNN_CLOCK_TRUNK_SPAN apart and
# SNN_CLOCK_KEEPOUT_HALO clear of keep-outs (um), and clock nets that drive
# no register route on SNN_CLOCK_TRUNK_LAYERS.
export PRE_CTS_TCL            = $(SNN_SCRIPTS)/top_clock_trunk.tcl
export SNN_CLOCK_TRUNK_CELL   = BUFx12f_ASAP7_75t_SL
export SNN_CLOCK_TRUNK_SPAN   = 200
export SNN_CLOCK_TRUNK_LAYERS = M6-M7
export SNN_CLOCK_KEEPOUT_HALO = 5

# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so timing is repaired in the post-CTS hook instead.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SNN_SCRIPTS)/top_post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Timing is repaired after the tree and its balance. TOP_REPAIR_TIMING=0 on
# the command line leaves the repair out for trials of the tree.
export TOP_REPAIR_TIMING     ?= 1

# Useful skew at the registers that miss setup after the tree, with
# TOP_CTS_SKEW_MARGIN (ps) kept on the paths that they launch and on the
# hold of the captured paths that a hold cell would slow (eco_skew.tcl)
export TOP_CTS_USEFUL_SKEW    = 1
export TOP_CTS_SKEW_MARGIN    = 10
export SKIP_INCREMENTAL_REPAIR = 1

# With propagated clocks, a setup move in the label table's lookup cone is
# slow to time, because each of its many launching registers brings its own
# clock path for pessimism removal, so setup repair works on the worst 5%
# of the failing endpoints after the worst path.
export TNS_END_PERCENT        = 5

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# Midway arrivals at SS (ps). The cores' registers sit one core insertion
# after their clock pin, as measured on the core's database when its views
# are written, and the top's registers are raised to meet them: each row's
# tree until SNN_CLOCK_TARGET_PCT of its registers are short of them, then
# each clock gate and leaf buffer. A step is the delay of one delay cell.
export SNN_CLOCK_TARGET_PCT   = 0.85
export SNN_CLOCK_DELAY_CELL   = BUFx4_ASAP7_75t_L
export SNN_CLOCK_DELAY_STEP   = 22
export SNN_CLOCK_TOLERANCE    = 10

# Every register on a chip port is held within this window (ps) of its
# clock's mean register arrival at SS and FF, inside sign-off's 44.45 ps.
export SNN_PORT_CLOCK_WINDOW  = 20

# Sign-off's clock pin slew limit (ps), which it applies at TT only, and
# the farthest a register clock pin may sit from its leaf buffer (um)
export SNN_CLOCK_SLEW_LIMIT   = 60
export SNN_CLOCK_LEAF_REACH   = 20

# aclk is balanced against clk at the crossing registers by a chain of
# SLVT cells at its root, in the count that leaves the smaller of the SS
# and FF gaps. Cell delay falls more from SS to FF than clk's, much of
# which is trunk wire, so the chain alone cannot close both gaps.
export SNN_ACLK_DELAY_CELL    = BUFx4_ASAP7_75t_SL
export SNN_ACLK_TOLERANCE     = 30

# Between that chain and the aclk tree, aclk runs down the spine and back
# through a line of trunk buffers at x = SNN_ACLK_LINE_X (um),
# SNN_ACLK_LINE_SPAN apart, so that its insertion, like clk's, is mostly
# wire (see the pre-CTS hook).
export SNN_ACLK_LINE_X        = 200
export SNN_ACLK_LINE_SPAN     = 140

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(SNN_SCRIPTS)/top_post_global_route.tcl

# Useful skew on the global route's wires ahead of its repair, with
# TOP_GRT_SKEW_MARGIN (ps) kept on the launched paths and on the hold of
# the captured paths that a hold cell would slow (eco_skew.tcl)
export TOP_GRT_USEFUL_SKEW    = 1
export TOP_GRT_SKEW_MARGIN    = 10

# Every global route of the top, the ECOs' included, assigns layers with
# resistance in view. Without it the router takes a clock net below the
# clock layers where an edge on them is full.
export ENABLE_RESISTANCE_AWARE = 1

# ----------------------------------------------------------------------------
# Routed ECOs
# ----------------------------------------------------------------------------
# Nets that an ECO's repairs change after the extracted parasitics are read
# are timed on their placement estimates, not on their pins alone.
export SNN_ECO_ESTIMATE_CHANGED = 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router stops after iteration 7, ahead of the stubborn-tile
# iterations, which outgrow the memory on the top, and an ECO removes the
# violations left.
export DETAILED_ROUTE_END_ITERATION = 7

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
# M8 and M9 get their resistance back ahead of the power grid analysis,
# since the clock wire setting above replaced the top's layer file.
export PRE_FINAL_REPORT_TCL  = $(SNN_SCRIPTS)/top_rc.tcl
export POST_FINAL_REPORT_TCL = $(SNN_SCRIPTS)/top_final_timing.tcl

# The cores' layout is merged from their own GDS. The SRAMs inside them are
# abstracts without a layout.
export ADDITIONAL_GDS        = $(TOP_CORE_GDS)
export GDS_ALLOW_EMPTY       = fake.*
