# ============================================================================
# snn_array.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/snn_array.limits.toml", "signoff/snn_array.bumps.toml"]
design   = "design.json"
patience = 8

# aclk is clk divided by two, each aclk rising edge on a clk rising edge
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/flow/snn_array/results/asap7/snn_array/base/1_2_yosys.v"
odb   = "build/flow/snn_array/results/asap7/snn_array/base/6_final.odb"
gds   = "build/flow/snn_array/results/asap7/snn_array/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/snn_array_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snn_array_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened core and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "snn_core"
lef  = "build/flow/core_abstract/snn_core.lef"
gds  = "build/flow/core/results/asap7/snn_core/base/6_final.gds"
lib  = { slow = "build/flow/core_abstract/snn_core_slow.lib", typical = "build/flow/core_abstract/snn_core_typical.lib", fast = "build/flow/core_abstract/snn_core_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_core_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, lockup latches and the sixteen chains are added by the flow after synthesis, and the chains are joined to the cores' scan inputs there, which the cores ignore while scan_en = 0"

[[allow]]
what   = "latch"
names  = ["top_scan_lockup_*"]
reason = "a lockup latch, open while the clock is low, stands before each core's scan input and between the aclk and clk flops of chain 0, as the specification requires; scan_en = 0 leaves it outside every functional path"

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0 (SNN array: specification, section 4.6)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word and addr[1:0] is ignored (SNN array: specification, section 4.4)"

# ----------------------------------------------------------------------------
# Registers renamed by synthesis
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["u_ingress.credit_count*"]
reason    = "synthesis maps the eight 3-bit input credit counters as a memory of two 12-bit words, so their register names differ from the RTL's"
