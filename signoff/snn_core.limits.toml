# snn_core: limits of the hardened core, from the specification

kind = "block"
kit  = "asap7"

# Twice the planned 29,000 cells, as a ceiling for synthesis settings
cells = 58000

[limits]
# The core's share of the 2.5% static IR-drop limit; the top has 2.1%
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks: scan shift at 10 ns, and the core clock at 889 ps
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

# SRAM power for the IR-drop analysis
[power.macro_mw]
fakeram_256x64     = 1.8
fakeregfile_128x64 = 2.4
