# ============================================================================
# snn_core_shift.sdc
# snn_core constraints in scan shift (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000

create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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
# Port budgets
# ----------------------------------------------------------------------------
# The tester gives every port 40% of the shift period, counted from the
# mean clock arrival at the registers.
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

# Functional ports, which still reach registers while the chains shift
set event_in   [get_ports {evt_valid evt_marker evt_data[*]}]
set event_out  [get_ports evt_credit]
set spike_in   [get_ports spk_credit]
set spike_out  [get_ports {spk_valid spk_marker spk_data[*]}]
set config_in  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}]
set config_out [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set reset_in   [get_ports rst_n]

# The functional ports keep the minimum delays of mission mode, since the
# top's paths to them are the same in both modes and a minimum delay does
# not depend on the period (mission-mode constraints, section "Port
# budgets"). With 0 ps here the evt_data inputs missed hold by up to 27.6 ps
# at FF, since the flow repairs hold in mission mode only.
foreach {inputs minimum} [list $scan_in 0 $event_in 37 $spike_in 5 $config_in 16 $reset_in 39] {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min $minimum $inputs
}
foreach {outputs minimum} [list $scan_out 0 $event_out -24 $spike_out -28 $config_out -59] {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min $minimum $outputs
}
