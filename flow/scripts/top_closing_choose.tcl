# ============================================================================
# top_closing_choose.tcl
# Keep or drop the closing ECO's result
# ============================================================================

# tclsh top_closing_choose.tcl BEFORE AFTER exits 0 where the closing ECO's
# result (AFTER) is kept and 3 where the timing ECO's (BEFORE) stays. A
# result is kept where no worst slack falls more than 2 ps below the
# input's (slack above zero counts as zero), no count of clock pin slew or
# router violations grows, and the sum of all violation counts falls.
set names {setup_slow hold_slow hold_fast setup_endpoints hold_endpoints slew_pins cap_pins
           clock_slew_pins port_registers_over route_violations}

proc read_figures {path names} {
    set figures [dict create]
    set fh [open $path r]
    while {[gets $fh line] >= 0} {
        if {![regexp {^(\w+) (-?[0-9.]+)$} $line -> name value]} {
            error "unparsed line in $path: $line"
        }
        dict set figures $name $value
    }
    close $fh
    foreach name $names {
        if {![dict exists $figures $name]} { error "$path has no figure $name" }
    }
    return $figures
}

lassign $argv before_file after_file
set before [read_figures $before_file $names]
set after  [read_figures $after_file $names]

set reasons {}
foreach name {setup_slow hold_slow hold_fast} {
    set was [expr {min([dict get $before $name], 0.0)}]
    set now [expr {min([dict get $after $name], 0.0)}]
    if {$now < $was - 2.0} { lappend reasons [format "%s %.1f ps against %.1f ps" $name $now $was] }
}
foreach name {clock_slew_pins route_violations} {
    if {[dict get $after $name] > [dict get $before $name]} {
        lappend reasons "$name [dict get $after $name] against [dict get $before $name]"
    }
}
set total_before 0
set total_after 0
foreach name [lrange $names 3 end] {
    incr total_before [dict get $before $name]
    incr total_after [dict get $after $name]
    puts [format "closing: %-20s %8s %8s" $name [dict get $before $name] [dict get $after $name]]
}
foreach name {setup_slow hold_slow hold_fast} {
    puts [format "closing: %-20s %8.1f %8.1f" $name [dict get $before $name] [dict get $after $name]]
}
if {$total_after >= $total_before} { lappend reasons "violations $total_after against $total_before" }

if {[llength $reasons]} {
    puts "closing: the timing ECO's result stays ([join $reasons {, }])"
    exit 3
}
puts "closing: the closing ECO's result is kept ($total_after violations against $total_before)"
exit 0
