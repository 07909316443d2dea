# ============================================================================
# flat_timing.tcl
# Flat timing of the array across the core boundary
# ============================================================================

# One session times one mode at one corner, with its settings from the
# FLAT_* environment variables. A missing input or an incomplete analysis
# ends it with an error.

set started [clock milliseconds]

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

proc step {name} {
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    puts [format "flat_timing: %-12s %7.1f s" $name $seconds]
    puts $::steps [format "%s,%s,%s,%.1f" $::mode $::corner $name $seconds]
    flush $::steps
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_CORE_NETLIST FLAT_CORE_SPEF
              FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_DEVELOPMENT FLAT_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set development $::env(FLAT_DEVELOPMENT)
set out         $::env(FLAT_OUT)
set root        [pwd]

file mkdir $out
set steps [open $out/steps.csv w]
puts $steps "mode,corner,step,value"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The development run has no routed top, so it reads no top parasitics.
# Every other run needs them.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef eq "" && !$development} { fail "no top SPEF given" }
if {$top_spef ne "" && $development} { fail "the development run reads no top SPEF" }

set libs $::env(FLAT_LIBS)
if {![llength $libs]} { fail "no Liberty files given" }
foreach file [concat $libs [list $::env(FLAT_SDC) $::env(FLAT_CORE_NETLIST) $::env(FLAT_CORE_SPEF) \
                                 $::env(FLAT_TOP_NETLIST)] $top_spef] {
    if {![file isfile $file]} { fail "missing input $file" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's Liberty has output pins with timing groups (1212), which are
# read correctly.
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
step libraries

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design snn_array

# A module without a definition is linked as a black box, which times
# nothing, so every leaf instance must have a Liberty cell.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 9] {, }]"
}

set sites {}
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "snn_core"} { lappend sites [get_full_name $cell] }
}
set sites [lsort -dictionary $sites]
if {$sites ne {u_core_0 u_core_1 u_core_2 u_core_3 u_core_4 u_core_5 u_core_6 u_core_7}} {
    fail "the top holds the cores [list $sites], not u_core_0 to u_core_7"
}
foreach site $sites {
    if {![get_property [get_cells $site] is_hierarchical]} { fail "$site is linked as a leaf cell" }
}
step netlists

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's nets end at the core pins, and each core's SPEF continues them
# inside, so the top is read first. A name that a SPEF holds and the
# netlist lacks is only a warning to the timer, and an error here.
sta::redirect_string_begin
set failed [catch {
    if {$top_spef ne ""} { read_spef $top_spef }
    foreach site $sites { read_spef -path $site $::env(FLAT_CORE_SPEF) }
} message]
set said [string trim [sta::redirect_string_end]]
if {$failed} { fail "reading SPEF: $message" }
if {$said ne ""} {
    set stream [open $out/spef.txt w]
    puts $stream $said
    close $stream
    fail "reading SPEF: [lindex [split $said \n] 0] ([llength [split $said \n]] lines in spef.txt)"
}

sta::redirect_file_begin $out/annotation.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# A driver without loads (a clock tree's dummy load) needs no parasitics.
# The development run has none for the top's nets, so the nets that cross
# the core boundary are annotated only inside the cores there.
set missing {}
set partial {}
set section ""
set stream [open $out/annotation.txt]
foreach line [split [read $stream] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        set listed($section) 0
        set expected($section) $count
        continue
    }
    # A partly annotated driver is followed by its unannotated loads.
    if {$line eq "" || ($section eq "partially unannotated" && [regexp {^  \S+$} $line])} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { fail "unparsed annotation line '$line'" }
    incr listed($section)
    if {$development && ($section ne "unannotated" || ![string match u_core_* $name])} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "annotation report names $name, which is not in the design" }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] < 2} continue
    if {$section eq "unannotated"} { lappend missing $name } else { lappend partial $name }
}
close $stream
foreach kind {unannotated {partially unannotated}} {
    if {![info exists listed($kind)] || $listed($kind) != $expected($kind)} {
        fail "the annotation report does not list its $kind drivers"
    }
}
if {[llength $missing] || [llength $partial]} {
    fail "[llength $missing] loaded drivers without parasitics and [llength $partial] partly annotated:\
          [join [lrange [concat $missing $partial] 0 9] {, }]"
}
step parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# As in sign-off: on-chip variation, recovery, removal and clock gating
# checks, and the SDC read from the project's root with the clock tree
# built, so that port budgets count from the mean register arrival.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {!$development} { set ::clock_tree_built 1 }

# Without a top clock tree, the SDC's driving cell on a clock port would
# load it with every clock pin of the top. The development run drives the
# clock ports ideally.
if {$development} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni {clk aclk}} { lappend ports $port }
        }
        ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
cd $root
source $::env(FLAT_SDC)
cd $root
if {$development} {
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
}
if {[llength [all_clocks]] != 2} { fail "the SDC defines [llength [all_clocks]] clocks, not clk and aclk" }

# Clock arrival (ps) at a register clock pin, early (min), late (max) or
# midway between them. In the development run the top's registers are
# clocked ideally at the latency set below, whatever the timer keeps at
# their pins.
proc arrival {pin {side mid}} {
    if {$::development && ![string match u_core_* [get_full_name $pin]] && [info exists ::core_mean]} {
        return $::core_mean
    }
    if {$side ne "mid"} { return [get_property $pin arrival_${side}_rise] }
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Count, minimum, mean and maximum clock arrival over register clock pins
proc spread {pins} {
    if {![llength $pins]} { return {0 {} {} {}} }
    set times [lsort -real [lmap pin $pins { arrival $pin }]]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# The SRAMs are macros and sign-off leaves them out of the register mean.
set memories {fakeram_256x64 fakeregfile_128x64}
set register_clock_pins {}
set any_clock_pins {}
foreach site $sites { set site_registers($site) {} }
set top_registers {}
foreach pin [all_registers -clock_pins] {
    dict lappend any_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $memories} continue
    dict lappend register_clock_pins [get_full_name $cell] $pin
    if {[regexp {^(u_core_\d+)/} [get_full_name $pin] -> site]} {
        lappend site_registers($site) $pin
    } else {
        lappend top_registers $pin
    }
}

# Without a top clock tree the top's registers are clocked ideally at the
# mean arrival of the cores' registers, as a balanced tree would place
# them, and each core's tree is timed from its clock pin.
set core_entry {}
foreach site $sites {
    foreach pin [get_pins -quiet -of_objects [get_nets $site/clk]] {
        if {[string match $site/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
            lappend core_entry $pin
        }
    }
}
if {$development} {
    set_propagated_clock $core_entry
    set core_mean [lindex [spread [concat {*}[lmap site $sites { set site_registers($site) }]]] 2]
    set_clock_latency $core_mean [all_clocks]
} else {
    set_propagated_clock [all_clocks]
}
step constraints

# ----------------------------------------------------------------------------
# Clock arrival at the cores
# ----------------------------------------------------------------------------
set clock_table [open $out/clocks.csv w]
puts $clock_table "mode,corner,registers,clock,count,min_ps,mean_ps,max_ps"

proc clocked_by {pins clock} {
    set found {}
    foreach pin $pins {
        foreach each [get_property $pin clocks] {
            if {[get_name $each] eq $clock} { lappend found $pin }
        }
    }
    return $found
}

proc clock_row {name clock pins} {
    lassign [spread $pins] count low mean high
    if {!$count} { fail "no clock arrival for $name" }
    puts $::clock_table [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f" $::mode $::corner $name $clock $count $low $mean $high]
    return $mean
}

clock_row "core clock pins" clk $core_entry
foreach site $sites {
    set site_mean($site) [clock_row "$site registers" clk $site_registers($site)]
}
clock_row "core registers" clk [concat {*}[lmap site $sites { set site_registers($site) }]]
clock_row "top registers" clk [clocked_by $top_registers clk]
step arrivals

# ----------------------------------------------------------------------------
# Core port groups
# ----------------------------------------------------------------------------
# Every core port but the clock and the static scan enable is in exactly
# one group.
set groups {
    evt    in  {evt_valid evt_marker evt_data[*]}
    spk    out {spk_valid spk_marker spk_data[*]}
    cfg    in  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}
    cfg    out {cfg_ack cfg_err cfg_rdata[*]}
    credit in  {spk_credit}
    credit out {evt_credit}
    reset  in  {rst_n}
    scan   in  {scan_in[*]}
    scan   out {scan_out[*]}
}
foreach site $sites {
    set grouped {}
    foreach {group direction ports} $groups {
        foreach port $ports {
            foreach pin [get_pins -quiet $site/$port] { dict incr grouped [get_full_name $pin] }
        }
    }
    foreach pin [get_pins $site/*] {
        set name [get_full_name $pin]
        if {$name in [list $site/clk $site/scan_en]} continue
        if {![dict exists $grouped $name]} { fail "core port $name is in no group" }
        if {[dict get $grouped $name] != 1} { fail "core port $name is in several groups" }
    }
}

# Arrival at the first cell input past the core boundary
proc crossing_arrival {path_end site direction} {
    set inside 0
    foreach point [get_property $path_end points] {
        set here [string match $site/* [get_full_name [get_property $point pin]]]
        if {$direction eq "in" && $here} { return [get_property $point arrival] }
        if {$direction eq "out" && $inside && !$here} { return [get_property $point arrival] }
        set inside [expr {$inside || $here}]
    }
    return ""
}

proc worst {args} {
    lindex [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args] 0
}

# In mission mode the SDC leaves the scan outputs without a setup check.
set unchecked {func,scan,out,max func,scan,in,max}

set port_table [open $out/groups.csv w]
puts $port_table "mode,corner,group,direction,site,check,slack_ps,crossing_ps,site_clock_ps,startpoint,endpoint"
set boundary {}
foreach {group direction patterns} $groups {
    foreach site $sites {
        set pins [get_pins [lmap port $patterns { string cat $site/ $port }]]
        lappend boundary {*}$pins
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set path_end [worst -through $pins -path_delay $delay]
            if {$path_end eq ""} {
                if {"$mode,$group,$direction,$delay" ni $unchecked} {
                    fail "no $check path through the $group $direction ports of $site"
                }
                puts $port_table [format "%s,%s,%s,%s,%s,%s,,,,," $mode $corner $group $direction $site $check]
                continue
            }
            set crossing [crossing_arrival $path_end $site $direction]
            if {$crossing eq ""} { fail "the $check path through the $group $direction ports of $site stays on one side" }
            puts $port_table [format "%s,%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%s,%s" $mode $corner $group $direction $site $check \
                [get_property $path_end slack] $crossing $site_mean($site) \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
}
close $port_table
step ports

# ----------------------------------------------------------------------------
# Boundary arrivals
# ----------------------------------------------------------------------------
# A core pin is hierarchical and has no timing vertex. An input is read at
# the cells it drives inside the core, and an output at the top's loads less
# the wire from the core's driver, because that driver may also feed cells
# inside the core. The boundary net thus counts to the top. Only paths that
# end in a check count.
sta::find_requireds

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Transition, arrival and required time (ps) of the checked paths at a pin
proc checked_paths {pin min_max} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set iterator [$vertex path_iterator $rf $min_max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set required [get_property $path required]
                if {[finite $required]} { lappend found [list $rf [get_property $path arrival] $required] }
            }
            $iterator finish
        }
    }
    return $found
}

# Arrivals at an input pin, or required times at an output pin, for setup
# (max) and hold (min)
proc boundary_times {pin site direction} {
    set inside {}
    set outside {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set each [$iterator next]
        if {[$each is_hierarchical]} continue
        if {[string match $site/* [get_full_name $each]]} { lappend inside $each } else { lappend outside $each }
    }
    $iterator finish

    set times {max {} min {}}
    foreach min_max {max min} {
        if {$direction eq "in"} {
            foreach load $inside {
                if {![$load is_load]} continue
                foreach path [checked_paths $load $min_max] { dict lappend times $min_max [lindex $path 1] }
            }
            continue
        }
        foreach driver $inside {
            if {![$driver is_driver]} continue
            foreach load $outside {
                if {![$load is_load]} continue
                foreach path [checked_paths $load $min_max] {
                    lassign $path rf arrival required
                    set wire_end [get_property $load arrival_${min_max}_$rf]
                    set wire_start [get_property $driver arrival_${min_max}_$rf]
                    if {![finite $wire_end] || ![finite $wire_start]} continue
                    dict lappend times $min_max [expr {$required - ($wire_end - $wire_start)}]
                }
            }
        }
    }
    return $times
}

# Worst figure over a group: the latest and earliest arrival at inputs, the
# earliest setup and latest hold required time at outputs
set boundary_table [open $out/boundary.csv w]
puts $boundary_table "mode,corner,group,direction,site,period_ps,site_clock_ps,late_arrival_ps,early_arrival_ps,setup_required_ps,hold_required_ps,setup_pin,hold_pin"
set period [get_property [get_clocks clk] period]
foreach {group direction patterns} $groups {
    foreach site $sites {
        set worst {max {} min {}}
        foreach pin [get_pins [lmap port $patterns { string cat $site/ $port }]] {
            set times [boundary_times $pin $site $direction]
            foreach min_max {max min} {
                if {![llength [dict get $times $min_max]]} continue
                set larger [expr {($direction eq "in") == ($min_max eq "max")}]
                set value [tcl::mathfunc::[expr {$larger ? "max" : "min"}] {*}[dict get $times $min_max]]
                set held [dict get $worst $min_max]
                if {$held eq "" || ($larger ? $value > [lindex $held 0] : $value < [lindex $held 0])} {
                    dict set worst $min_max [list $value [get_full_name $pin]]
                }
            }
        }

        set cells {}
        set pins {}
        foreach min_max {max min} {
            set check [expr {$min_max eq "max" ? "setup" : "hold"}]
            lassign [dict get $worst $min_max] value worst_pin
            if {$value eq "" && "$mode,$group,$direction,$min_max" ni $unchecked} {
                set what [expr {$direction eq "in" ? "arrival" : "required time"}]
                fail "no $check $what at the $group $direction pins of $site"
            }
            lappend cells [expr {$value eq "" ? "" : [format %.1f [expr {$value - $site_mean($site)}]]}]
            lappend pins $worst_pin
        }
        if {$direction eq "in"} { lappend cells {} {} } else { set cells [list {} {} {*}$cells] }
        puts $boundary_table [join [list $mode $corner $group $direction $site [format %.1f $period] \
            [format %.1f $site_mean($site)] {*}$cells {*}$pins] ,]
    }
}
close $boundary_table
step boundary

# ----------------------------------------------------------------------------
# Worst paths by kind
# ----------------------------------------------------------------------------
set core_cells {}
set top_cells {}
foreach cell [all_registers -cells] {
    if {[string match u_core_* [get_full_name $cell]]} { lappend core_cells $cell } else { lappend top_cells $cell }
}
set top_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk}} { lappend top_inputs $port }
}

set kinds [list \
    top      [list -from [concat $top_cells $top_inputs] -to [concat $top_cells [all_outputs]]] \
    core     [list -from $core_cells -to $core_cells] \
    crossing [list -through $boundary]]

# Clock latency (ps) of the register that owns a path's start or end pin,
# empty at a port
proc register_latency {pin side} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::any_clock_pins $cell]} { return "" }
    format %.1f [arrival [lindex [dict get $::any_clock_pins $cell] 0] $side]
}

# A path end lives only until the timer searches again, which the next
# query or an arrival may start, so everything is read from it first.
set path_table [open $out/paths.csv w]
puts $path_table "mode,corner,kind,check,slack_ps,launch_clock,capture_clock,launch_latency_ps,capture_latency_ps,startpoint,endpoint"
sta::redirect_file_begin $out/paths.rpt
foreach {kind filter} $kinds {
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set path_end [worst -path_delay $delay {*}$filter]
        if {$path_end eq ""} { fail "no $kind $check path" }
        set slack [get_property $path_end slack]
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $side]
            lappend clocks [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
        }

        # Late launch and early capture for setup, the other way for hold
        lassign [expr {$delay eq "max" ? {max min} : {min max}}] launch capture
        puts $path_table [format "%s,%s,%s,%s,%.1f,%s,%s,%s,%s,%s,%s" $mode $corner $kind $check \
            $slack {*}$clocks [register_latency $start $launch] [register_latency $end $capture] \
            [get_full_name $start] [get_full_name $end]]
        report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 {*}$filter
    }
}
sta::redirect_file_end
close $path_table
step paths

# ----------------------------------------------------------------------------
# Clock arrival at the crossing registers
# ----------------------------------------------------------------------------
# Clock pins of the flops that own the given pins. Ports, latches, clock
# gates and the SRAMs are left out.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $::register_clock_pins $cell]} continue
        foreach clock_pin [dict get $::register_clock_pins $cell] { dict set found $clock_pin 1 }
    }
    dict keys $found
}

foreach {group direction patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat u_core_*/ $pattern }]]
    set ahead [clock_pins_of [get_fanin -to $pins -startpoints_only -flat]]
    set behind [clock_pins_of [get_fanout -from $pins -endpoints_only -flat]]
    set top_side [expr {$direction eq "in" ? $ahead : $behind}]
    set core_side [expr {$direction eq "in" ? $behind : $ahead}]
    if {[llength $top_side]} { clock_row "top at $group $direction" clk $top_side }
    if {[llength $core_side]} { clock_row "core at $group $direction" clk $core_side }
}

# The AXI4-Lite registers that exchange handshakes with the core domain,
# and the core-domain registers on the other side. The scan chain joins
# them too, so scan inputs are not followed.
set axi_side {}
set core_domain_side {}
foreach cell [all_registers -clock aclk -edge_triggered -cells] {
    set sent {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat \
                     -trace_arcs enabled] {
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} { lappend sent $pin }
    }
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name==D"]
    set received [expr {[llength $data] ? [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] : {}}]
    set far [clocked_by [clock_pins_of [concat $sent $received]] clk]
    if {![llength $far]} continue
    lappend axi_side {*}[clocked_by [clock_pins_of [get_pins -of_objects $cell]] aclk]
    lappend core_domain_side {*}$far
}
clock_row "top registers" aclk [clocked_by $top_registers aclk]
clock_row "aclk at clk crossing" aclk [lsort -unique $axi_side]
clock_row "clk at aclk crossing" clk [lsort -unique $core_domain_side]
close $clock_table
step crossings

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
sta::redirect_file_begin $out/check_setup.txt
check_setup -verbose
sta::redirect_file_end
set stream [open $out/check_setup.txt]
set findings [llength [lsearch -all -inline -not [split [read $stream] \n] {}]]
close $stream
puts $steps "$mode,$corner,check_setup_lines,$findings"
step checks

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts $steps "$mode,$corner,peak_kb,$peak"
close $steps
puts "flat_timing: done $mode $corner, peak memory [expr {$peak / 1024}] MB"
