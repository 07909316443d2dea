# ============================================================================
# core_pins.tcl
# snn_core ports on the east edge, M4 and M6
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Port order, south to north
# ----------------------------------------------------------------------------
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "core_pins: no port $name\[*\]" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

set event [list evt_valid evt_marker {*}[bus_bits $block evt_data] evt_credit]
set middle [list scan_out[1] scan_in[1] rst_n clk scan_en scan_in[0] scan_out[0]]
set spike [list spk_valid spk_marker {*}[bus_bits $block spk_data] spk_credit]
set config [list cfg_req cfg_write {*}[bus_bits $block cfg_addr] {*}[bus_bits $block cfg_wdata] \
                {*}[bus_bits $block cfg_wstrb] cfg_ack cfg_err {*}[bus_bits $block cfg_rdata]]

set ordered [concat $event $middle $spike $config]
if {[llength $ordered] != [llength [$block getBTerms]] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
    error "core_pins: [llength $ordered] ports in the order, [llength [$block getBTerms]] on the block"
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# The clock group is centred on the edge. The event group fills the
# southern half and the spike and configuration groups the northern one,
# each spread evenly between 2 um from the corner and 1 um from the middle.
set centre [expr {$die_y1 / 2.0}]
set middle_pitch 0.384
set positions {}

set count [llength $event]
set step [expr {($centre - 1.0 - [llength $middle] * $middle_pitch / 2.0 - 2.0) / ($count - 1)}]
for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {2.0 + $i * $step}]
}

set count [llength $middle]
for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$centre + ($i - ($count - 1) / 2.0) * $middle_pitch}]
}

set count [expr {[llength $spike] + [llength $config]}]
set start [expr {$centre + 1.0 + [llength $middle] * $middle_pitch / 2.0}]
set step [expr {($die_y1 - 2.0 - $start) / ($count - 1)}]
for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$start + $i * $step}]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Pins alternate between M4 and M6. An M6 pin that would land on or beside
# a power strap of the grid goes to M4 instead.
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set strap_low  [expr {$::env(SNN_M6_STRAP_OFFSET) - 0.1}]
set strap_high [expr {$::env(SNN_M6_STRAP_OFFSET) + 2 * $::env(SNN_M6_STRAP_WIDTH) + $::env(SNN_M6_STRAP_SPACING) + 0.1}]

proc on_strap {y low high} {
    set phase [expr {fmod($y, $::env(SNN_M6_STRAP_PITCH))}]
    if {$phase < 0} { set phase [expr {$phase + $::env(SNN_M6_STRAP_PITCH)}] }
    return [expr {$phase >= $low && $phase <= $high}]
}

proc snap {y layer} {
    lassign [dict get {M4 {0.012 0.048} M6 {0.016 0.064}} $layer] offset pitch
    return [format %.3f [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]]
}

set pin_size {M4 {0.192 0.024} M6 {0.256 0.032}}
set used {M4 {} M6 {}}

for {set i 0} {$i < [llength $ordered]} {incr i} {
    set name [lindex $ordered $i]
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    set y [snap [lindex $positions $i] $layer]
    if {$layer eq "M6" && [on_strap [expr {$y - $core_y0}] $strap_low $strap_high]} {
        set layer M4
        set y [snap [lindex $positions $i] $layer]
    }
    while {$y in [dict get $used $layer]} {
        set y [format %.3f [expr {$y + ($layer eq "M4" ? 0.048 : 0.064)}]]
    }
    dict lappend used $layer $y
    place_pin -pin_name $name -layer $layer -location [list $die_x1 $y] \
        -pin_size [dict get $pin_size $layer] -force_to_die_boundary
}

puts "core_pins: [llength $ordered] ports on the east edge"
