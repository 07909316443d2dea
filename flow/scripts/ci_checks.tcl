# ============================================================================
# ci_checks.tcl
# Constraint, placement and supply checks on the placed core
# ============================================================================

# Runs under the ORFS environment (make run RUN_SCRIPT=...) with CHECK_SDC
# naming the constraints to read. Any miss found here ends the session with
# an error.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# check_setup only prints what it finds (unclocked registers, unconstrained
# endpoints, ports without delays, loops), so the Makefile fails the run on
# any of its warnings in the log.
check_setup -verbose

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "ci_checks: [llength $macros] macros"

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
# SLVT leaks the most of the three flavours and is held to 28% of the cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "ci_checks: %d cells, %.1f%% SLVT" $cells $share]
if {$share > 28.0} { lappend failures [format "SLVT is %.1f%% of the cells" $share] }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
            if {$open_supply <= 10} { puts "ci_checks: open supply [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supply} { lappend failures "$open_supply supply pins on no supply net" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        lappend failures "check_power_grid $net: $connected"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures { puts "ci_checks: FAIL $failure" }
if {[llength $failures]} {
    error "ci_checks: [llength $failures] failures with $::env(CHECK_SDC)"
}
puts "ci_checks: pass with $::env(CHECK_SDC)"
