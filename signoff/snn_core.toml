# ============================================================================
# snn_core.toml
# Sign-off configuration of the hardened core
# ============================================================================

include  = "signoff/snn_core.limits.toml"
design   = "designs/snn_core.json"
patience = 4

[files]
synth = "build/flow/core/results/asap7/snn_core/base/1_2_yosys.v"
odb   = "build/flow/core/results/asap7/snn_core/base/6_final.odb"
gds   = "build/flow/core/results/asap7/snn_core/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/snn_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snn_core_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the core
# ----------------------------------------------------------------------------
# In mission mode each port group has the budget that flat timing of the
# routed array gave it (doc/budgets.rst, "The Rebudget"); scan ports have
# 40% of the shift period in shift. The first entry holds the loosest
# figure of every group, and each group's own entry tightens it in func.
# scan_in keeps its minimum delay of 0: the first entry's minimum (39 ps,
# from rst_n) bounds every input's, and a group's entry can only tighten it.
# The shift entry comes first, since the first entry that matches binds.
[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "*"
input_ns  = [0.039, 0.339]
output_ns = [0.050, 0.297]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
input_ns  = [0.037, 0.524]
output_ns = [-0.024, 0.297]

[[timing.port]]
name      = "spk_*"
modes     = ["func"]
input_ns  = [0.005, 0.363]
output_ns = [-0.028, 0.679]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.016, 0.593]
output_ns = [-0.059, 0.498]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.039, 0.339]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.050, 0.533]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, open while the clock is low, as the specification requires at each crossing of the core boundary; scan_en = 0 leaves it outside every functional path"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and both chains are added by the flow after synthesis"
