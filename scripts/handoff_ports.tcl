# ============================================================================
# handoff_ports.tcl
# Worst port slacks of one hand-off SDC session
# ============================================================================

# A standalone session (sta) reads only hand-off files. A reference session
# (openroad) loads the routed database and the sign-off SDC as sign-off does.

proc fail {message} {
    puts "handoff_ports: FAIL $message"
    exit 1
}

foreach name {HANDOFF_SESSION HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_PORTS HANDOFF_MODE HANDOFF_CORNER} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set session $::env(HANDOFF_SESSION)
set spef    $::env(HANDOFF_SPEF)
set sdc     $::env(HANDOFF_SDC)
if {$session ni {standalone reference}} { fail "session $session is neither standalone nor reference" }

proc read_parasitics {spef} {
    if {$spef eq ""} return
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Standalone session
# ----------------------------------------------------------------------------
# Nothing outside the hand-off may be read, so every source is refused. The
# SPEF is read after the SDC, as an integrator would.
if {$session eq "standalone"} {
    suppress_msg 1212
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_DESIGN)

    rename source handoff_source
    proc source {args} { error "the SDC sources [lindex $args end], which is not part of the hand-off" }
    puts "handoff_ports: sdc begin"
    if {[catch { read_sdc $sdc } message]} { fail $message }
    puts "handoff_ports: sdc end"
    rename source {}
    rename handoff_source source

    if {$spef ne ""} { read_spef $spef }
}

# ----------------------------------------------------------------------------
# Reference session
# ----------------------------------------------------------------------------
# The parasitics are read again after the SDC, because a net reduced for the
# helper's arrivals keeps a model that a later set_load does not reach.
if {$session eq "reference"} {
    suppress_message STA 1212
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    read_db $::env(HANDOFF_ODB)
    read_parasitics $spef

    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set corner [string toupper $::env(HANDOFF_CORNER)]
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_ROLE   [dict get {SS slow TT typical FF fast} $corner]
    set ::SIGNOFF_MODE   $::env(HANDOFF_MODE)
    foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} { set ::env($name) [set ::$name] }

    set here [pwd]
    cd $::env(HANDOFF_ROOT)
    puts "handoff_ports: sdc begin"
    if {[catch { uplevel #0 [list source $sdc] } message]} { fail "$sdc: $message" }
    puts "handoff_ports: sdc end"
    cd $here

    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    read_parasitics $spef
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "report_parasitic_annotation gave no count of unannotated drivers"
    }
    puts "handoff_ports: unannotated $unannotated"
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# ps, max then min; INF where no path is constrained. A clock port's slack
# is that of the paths through its tree, and a port held by case analysis
# shows 0.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set handle [open $::env(HANDOFF_PORTS) w]
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output bidirect}} continue
    set name [get_full_name $port]
    if {$name in $clock_ports} { set direction clock }
    set pin [sta::get_port_pin_error port $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { set direction constant }
    puts $handle [format "%s %s %s %s" $name $direction [get_property $pin slack_max] [get_property $pin slack_min]]
    incr count
}
close $handle
if {!$count} { fail "the design has no signal port" }
puts "handoff_ports: done $count ports"
