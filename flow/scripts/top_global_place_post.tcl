# ============================================================================
# top_global_place_post.tcl
# Port banks released, gates moved, then chains stitched
# ============================================================================

# The banks that top_port_banks.tcl held FIRM through global placement are
# legalised with the rest from here on.
if {[info exists ::port_bank_insts]} {
    foreach inst $::port_bank_insts { $inst setPlacementStatus PLACED }
    puts "top_global_place_post: [llength $::port_bank_insts] port bank cells released"
}
# The evt_in banks' gates go to the centre of their registers, which
# global placement put beside the label table.
if {[info exists ::port_bank_gates]} {
    foreach gate $::port_bank_gates {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            incr count
        }
        if {!$count} continue
        lassign [$gate getLocation] old_x old_y
        $gate setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        puts [format "top_global_place_post: %s moved %.1f um to its %d registers" [$gate getName] \
            [expr {(abs($x / $count - $old_x) + abs($y / $count - $old_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}] $count]
    }
}
source $::env(SNN_SCRIPTS)/top_scan_stitch.tcl
