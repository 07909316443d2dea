# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

# The flow's own scan insertion does not work on this platform, so each
# DFFHQNx<n> becomes SDFHx<n> (DFFLQNx<n> becomes SDFLx<n>) of the same
# threshold voltage here. SE joins scan_en now, and SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
    error "scan_swap: port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
        if {[regexp {^(DFF|ASYNC_DFF)} $master]} { lappend left "[$inst getName] ($master)" }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDF${edge}x${drive}_ASAP7_75t_${vt} for [$inst getName]"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en_net
    if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
        $scan setOrient [$inst getOrient]
        $scan setLocation $x $y
        $scan setPlacementStatus [$inst getPlacementStatus]
    }

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin: [lrange $left 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
