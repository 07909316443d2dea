# ============================================================================
# snn_array_func.sdc
# snn_array constraints in mission mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks start at zero and stay related, so crossings between them are
# timed over the 889 ps of their common edges.
set period      889
set axi_period  1778

create_clock -name clk  -period $period     -waveform [list 0 [expr {$period / 2.0}]]     [get_ports clk]
create_clock -name aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk aclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Scan enable is held low in mission mode.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event input stream
set event_in  [get_ports {evt_in_valid evt_in_data[*]}]
set event_out [get_ports evt_in_ready]

# Spike output stream
set spike_in  [get_ports spk_out_ready]
set spike_out [get_ports {spk_out_valid spk_out_data[*]}]

# Reset and scan data
set reset_in  [get_ports rst_n]
set scan_in   [get_ports {scan_in[*]}]
set scan_out  [get_ports {scan_out[*]}]

foreach inputs [list $event_in $spike_in $reset_in $scan_in] {
    set_input_delay {*}$outside -max 400 $inputs
    set_input_delay {*}$outside -min 0   $inputs
}
foreach outputs [list $event_out $spike_out $scan_out] {
    set_output_delay {*}$outside -max 400 $outputs
    set_output_delay {*}$outside -min 0   $outputs
}

# Where the flow leaves scan enable free, it arrives with the clock, and
# its hold is repaired against the same minimum delay of 0 ps that the shift
# constraints give it.
if {[info exists ::scan_en_free]} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}

# Each chain ends in a lockup latch that opens on the falling edge, which
# cannot meet the mission budget. scan_out carries data only while the
# chains shift, so in this mode it keeps its hold check and loses setup.
set_false_path -setup -to $scan_out

# Core scan inputs
set core_scan_in [get_pins {u_core_*/scan_in[*]}]

# The paths from the lockup latches into the cores lose their setup check
# here and keep hold. With scan_en low every scan flop takes D, so the
# cores' scan inputs carry no data, but the kit's setup arc on SI has no
# condition on SE and would be timed anyway. make check-scan-core shows it
# on the core's netlist, where two copies run the same mission-mode traffic, one
# with scan_in held at 0 and one with scan_in random, and every flop, latch
# and memory read port must agree each cycle.
set_false_path -setup -through $core_scan_in

# ----------------------------------------------------------------------------
# Port budgets on aclk
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival aclk]

# AXI4-Lite slave
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_outside -max 780 $axi_in
set_input_delay  {*}$axi_outside -min 0   $axi_in
set_output_delay {*}$axi_outside -max 780 $axi_out
set_output_delay {*}$axi_outside -min 0   $axi_out

# Reset
set axi_reset_in [get_ports aresetn]
set_input_delay {*}$axi_outside -max 400 $axi_reset_in
set_input_delay {*}$axi_outside -min 0   $axi_reset_in
