# ============================================================================
# route_retry.tcl
# Detailed route that mends DRT-1231 (a pin without an access point)
# ============================================================================
# On a database that already holds routes, the router can stop on a pin
# that it finds without an access point (DRT-1231). The wires of every
# signal net of the named cells, their clock nets aside, are destroyed and
# the route runs again, four times at most. The pins are read from the stage's
# own log (LOG_DIR/RUN_LOG_NAME_STEM.log), since the error message names only
# the first of them.

proc route_retry {label route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {log_cmd detailed_route {*}$route_args} message]} return
        set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
        set text [read $stream]
        close $stream
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]]
        if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        foreach name $pins {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} { error "$label: pin $name of the router's report is not in the database" }
            foreach each [[$iterm getInst] getITerms] {
                set net [$each getNet]
                # Clock nets keep their wires, and with them the tree's
                # routing rule and balance.
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
        puts "$label: route attempt $attempt stopped on [llength $pins] pins without access point, their cells' nets routed again"
    }
    error "$label: detailed route did not complete in four attempts"
}
