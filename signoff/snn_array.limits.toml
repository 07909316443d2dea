# snn_array: limits of the top level, from the specification

kind = "block"
kit  = "asap7"

# Twice the planned 18,000 cells of the top's own logic, as a ceiling
cells = 36000

[limits]
# The top's share of the 2.5% static IR-drop limit; the core has 0.4%
ir_drop_pct = 2.1

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks: scan shift at 10 ns on both clock ports, the AXI4-Lite clock at
# half the core clock, and the core clock at 889 ps
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

# Port budgets, each for both directions of its interface
[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "evt_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "spk_out_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.78]
output_ns = [0.0, 0.78]

# Resets, and every port in a mode that no entry above names
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Sustained synaptic updates per core per cycle on the workload run,
# at least 95% of the 32 that four lanes apply
[[goal]]
figure = "bench_updates_per_cycle"
min    = 30.4
