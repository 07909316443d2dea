# ============================================================================
# top_pdn.tcl
# snn_array power grid, M8 and M9 down to the cores' M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# M8 and M9 carry nothing but power and are the block's supply pins. M7
# straps join them to the cores and to the rails of the spine, and leave
# most of M7 to signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

# pdngen packs V6 cuts 34 nm apart where the kit's deck wants 45 nm, so
# every connection through V6 gets a cut pitch of 0.078 um. V8 arrays at the
# LEF pitch fail sign-off's GDS checks, and 0.114 um is known to pass.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The cores' supply pins are their M6 straps. The M7 straps of the top grid
# pass over them and drop onto them.
define_pdn_grid -name cores -voltage_domains CORE -macro -cells snn_core -orient {R0 MY}
add_pdn_connect -grid cores -layers {M6 M7} -cut_pitch {0.078 0.078}
