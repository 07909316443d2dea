# ============================================================================
# snn_array_shift.sdc
# snn_array constraints in scan shift (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period 10000

create_clock -name clk  -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports aclk]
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
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# The tester gives every port 40% of the shift period.
set budget [expr {round(0.4 * $period)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Scan enable is not held constant in this mode: it is timed as a data input
# with the scan ports' budget, to every scan flop's SE pin and every clock
# gate's test enable, at the shift period. With it free, the functional D
# paths are timed here too, at the shift period.
set scan_en [get_ports scan_en]
set_input_delay {*}$outside -max $budget $scan_en
set_input_delay {*}$outside -min 0 $scan_en

# Streams and reset
set clk_in  [get_ports {evt_in_valid evt_in_data[*] spk_out_ready rst_n}]
set clk_out [get_ports {evt_in_ready spk_out_valid spk_out_data[*]}]

foreach inputs [list $scan_in $clk_in] {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
}
foreach outputs [list $scan_out $clk_out] {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# ----------------------------------------------------------------------------
# Port budgets on aclk
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival aclk]

# AXI4-Lite slave and its reset
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready aresetn}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_outside -max $budget $axi_in
set_input_delay  {*}$axi_outside -min 0       $axi_in
set_output_delay {*}$axi_outside -max $budget $axi_out
set_output_delay {*}$axi_outside -min 0       $axi_out
