# ============================================================================
# top_pins.tcl
# snn_array ports on the spine's south and north ends
# ============================================================================

source $::env(SNN_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]

proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "top_pins: no port $name\[*\]" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# ----------------------------------------------------------------------------
# Port order, west to east
# ----------------------------------------------------------------------------
# Event input on the west half of the south end and spike output on the
# east half, with the clock and reset between them.
set south [concat evt_in_valid evt_in_ready [bus_bits $block evt_in_data] rst_n clk \
    spk_out_valid spk_out_ready [bus_bits $block spk_out_data]]

set north [list aclk aresetn s_axi_awvalid s_axi_awready {*}[bus_bits $block s_axi_awaddr] \
    s_axi_wvalid s_axi_wready {*}[bus_bits $block s_axi_wdata] {*}[bus_bits $block s_axi_wstrb] \
    s_axi_bvalid s_axi_bready {*}[bus_bits $block s_axi_bresp] \
    s_axi_arvalid s_axi_arready {*}[bus_bits $block s_axi_araddr] \
    s_axi_rvalid s_axi_rready {*}[bus_bits $block s_axi_rdata] {*}[bus_bits $block s_axi_rresp] \
    scan_en {*}[bus_bits $block scan_in] {*}[bus_bits $block scan_out]]

set ordered [concat $south $north]
if {[llength $ordered] != [llength [$block getBTerms]] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
    error "top_pins: [llength $ordered] ports in the order, [llength [$block getBTerms]] on the block"
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# Each end spreads its ports evenly over the spine, 2 um in from the cores,
# on M5 tracks at least two tracks apart.
set margin [expr {round(2.0 * $dbu)}]
set layer  [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] offset count pitch

foreach {edge names y} [list south $south 0 north $north $die_height] {
    set first [expr {$spine_x0 + $margin}]
    set step  [expr {double($spine_x1 - $margin - $first) / ([llength $names] - 1)}]
    if {$step < 2 * $pitch} { error "top_pins: [llength $names] ports do not fit on the $edge end" }
    set previous ""
    for {set i 0} {$i < [llength $names]} {incr i} {
        set x [expr {$offset + round(($first + $i * $step - $offset) / $pitch) * $pitch}]
        if {$previous ne "" && $x - $previous < 2 * $pitch} { set x [expr {$previous + 2 * $pitch}] }
        set previous $x
        place_pin -pin_name [lindex $names $i] -layer M5 -location [list [microns $x] [microns $y]] \
            -pin_size {0.024 0.192} -force_to_die_boundary
    }
    puts "top_pins: [llength $names] ports on the $edge end"
}
