# ============================================================================
# bad_names.sdc
# Constraints with a misspelled port and open outputs
# ============================================================================

create_clock -name clk -period 889 [get_ports clk]

set_input_delay -clock clk 533 [get_ports {rst_n evt_valid evt_marker evt_data[*] spk_credit scan_en scan_in[*]}]
set_input_delay -clock clk 533 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}]
set_output_delay -clock clk 533 [get_ports {evt_credit spk_valid spk_marker spk_data[*] scan_out[*]}]

# cfg_ack is misspelled, and the configuration outputs have no delay.
set_load 10 [get_ports {cfg_akc spk_data[*]}]
