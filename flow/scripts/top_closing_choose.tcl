# ============================================================================
# top_closing_choose.tcl
# Keep or drop a routed ECO stage's result
# ============================================================================

# tclsh top_closing_choose.tcl BEFORE AFTER exits 0 where the stage's result
# (AFTER) is kept and 3 where its input (BEFORE) stays. The figures are
# judged in sign-off's classes. A class is worse where one of its worst
# slacks falls more than 2 ps (slack above zero counts as zero) or one of
# its counts grows. The result is kept only where no class is worse and
# some class is better.
set classes {
    slack      {setup_slow hold_slow hold_fast setup_endpoints hold_endpoints}
    electrical {slew_pins cap_pins}
    clocks     {clock_slew_pins port_registers_over}
    routing    {route_violations}
}
set slacks {setup_slow hold_slow hold_fast}
set names [concat {*}[dict values $classes]]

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

set worse {}
set better {}
dict for {class members} $classes {
    set verdict same
    foreach name $members {
        set was [dict get $before $name]
        set now [dict get $after $name]
        if {$name in $slacks} {
            set was [expr {min($was, 0.0)}]
            set now [expr {min($now, 0.0)}]
            set change [expr {$now < $was - 2.0 ? "worse" : $now > $was + 2.0 ? "better" : "same"}]
            puts [format "choice: %-10s %-20s %8.1f %8.1f  %s" $class $name [dict get $before $name] [dict get $after $name] $change]
        } else {
            set change [expr {$now > $was ? "worse" : $now < $was ? "better" : "same"}]
            puts [format "choice: %-10s %-20s %8s %8s  %s" $class $name $was $now $change]
        }
        if {$change eq "worse"} {
            set verdict worse
        } elseif {$change eq "better" && $verdict eq "same"} {
            set verdict better
        }
    }
    puts "choice: class $class $verdict"
    if {$verdict eq "worse"} { lappend worse $class }
    if {$verdict eq "better"} { lappend better $class }
}

if {[llength $worse]} {
    puts "choice: the input stays (worse in [join $worse {, }])"
    exit 3
}
if {![llength $better]} {
    puts "choice: the input stays (no class better)"
    exit 3
}
puts "choice: the stage's result is kept (better in [join $better {, }], no class worse)"
exit 0
