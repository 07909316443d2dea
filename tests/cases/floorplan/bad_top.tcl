# ============================================================================
# bad_top.tcl
# Top floorplan that breaks each top floorplan rule
# ============================================================================

# BAD_CASE rules: a row and a VDD strap on M5 cross the PLL keep-out, VSS
# loses its M9 pins, aclk moves to M8, a flop without a scan twin is added
# and u_core_2 loses its VDD connection.
# BAD_SOURCE is read and the copy goes to BAD_ODB.

read_db $::env(BAD_SOURCE)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set axis  [expr {([$die xMin] + [$die xMax]) / 2}]

if {$::env(BAD_CASE) ne "rules"} { error "bad_top: unknown BAD_CASE $::env(BAD_CASE)" }

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $axis && [$box xMax] > $axis} { set keepout $box }
}
if {$keepout eq ""} { error "bad_top: no keep-out on the spine's axis" }

set row [lindex [$block getRows] 0]
set site [$row getSite]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2 / [$site getHeight] * [$site getHeight]}]
odb::dbRow_create $block bad_keepout_row $site [$keepout xMin] $y R0 HORIZONTAL \
    [expr {([$keepout xMax] - [$keepout xMin]) / [$site getWidth]}] [$site getWidth]

set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [$tech findLayer M5] $axis [expr {[$keepout yMin] - $dbu}] \
    [expr {$axis + 120}] [expr {[$keepout yMax] + $dbu}] STRIPE

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
foreach pin [[$block findBTerm VSS] getBPins] {
    foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} { odb::dbBPin_destroy $pin; break }
    }
}

set bterm [$block findBTerm aclk]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$tech findLayer M8] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
$pin setPlacementStatus PLACED
odb::dbBPin_destroy $old

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set master [$db findMaster DFFHQNx1_ASAP7_75t_R]
if {$master eq "NULL"} { error "bad_top: no DFFHQNx1_ASAP7_75t_R master" }
odb::dbInst_create $block $master bad_plain_flop

[[$block findInst u_core_2] findITerm VDD] disconnect

puts "bad_top: faults made"
write_db $::env(BAD_ODB)
