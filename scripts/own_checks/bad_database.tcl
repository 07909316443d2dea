# ============================================================================
# bad_database.tcl
# Faulty copies of a database for the checks' bad cases
# ============================================================================

# BAD_CASE names the fault: crowded (cells beyond the utilization ceiling),
# slvt (SLVT beyond its share) or floorplan (top core, port and keep-out
# faults). The copy goes to BAD_ODB.

set case $::env(BAD_CASE)
read_db $::env(BAD_SOURCE)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

switch $case {
    crowded {
        # Unplaced copies of the largest buffer until the cells fill 75% of
        # the core, so the count does not hinge on placement.
        set master [$db findMaster BUFx24_ASAP7_75t_R]
        if {$master eq "NULL"} { error "bad_database: no BUFx24_ASAP7_75t_R master" }
        set used 0.0
        foreach inst [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
                set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            }
        }
        set core [$block getCoreArea]
        set wanted [expr {0.75 * [$core dx] * [$core dy] - $used}]
        set count [expr {int(ceil($wanted / ([$master getWidth] * double([$master getHeight]))))}]
        for {set i 0} {$i < $count} {incr i} { odb::dbInst_create $block $master bad_crowd_$i }
        puts "bad_database: $count BUFx24 cells added"
    }
    slvt {
        # Every cell with an SLVT twin takes it until 40% of the cells are SLVT.
        set cells {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend cells $inst }
        }
        set wanted [expr {int(0.4 * [llength $cells])}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $wanted} break
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} continue
            set master [$db findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
        }
        puts "bad_database: $swapped of [llength $cells] cells swapped to SLVT"
    }
    floorplan {
        # u_core_1 unmirrored, u_core_3 no longer fixed, row 3 lowered by
        # 5 um, evt_in_valid on the north edge and the keep-out open on M3.
        # A FIRM instance refuses to move, so each is freed for its change.
        set inst [$block findInst u_core_1]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        [$block findInst u_core_3] setPlacementStatus PLACED
        foreach name {u_core_4 u_core_5} {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y - 5 * $dbu}]
            $inst setPlacementStatus FIRM
        }

        set bterm [$block findBTerm evt_in_valid]
        set old [lindex [$bterm getBPins] 0]
        set box [lindex [$old getBoxes] 0]
        set layer [$box getTechLayer]
        set top [[$block getDieArea] yMax]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [expr {$top - ([$box yMax] - [$box yMin])}] [$box xMax] $top
        $pin setPlacementStatus PLACED
        odb::dbBPin_destroy $old

        foreach obstruction [$block getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} { odb::dbObstruction_destroy $obstruction }
        }
        puts "bad_database: floorplan faults made"
    }
    default { error "bad_database: unknown BAD_CASE $case" }
}

write_db $::env(BAD_ODB)
