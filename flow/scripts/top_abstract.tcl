# ============================================================================
# top_abstract.tcl
# snn_core LEF and one corner's timing view
# ============================================================================

source $::env(TOP_CORE_CONFIG)
set corner  $::env(TOP_CORNER)
set source  $::env(TOP_ABSTRACT_SOURCE)
set out_dir $::env(TOP_ABSTRACT_DIR)

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# One corner is loaded per session. With several loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top. The core
# flow has no typical corner, so its view reads the platform's typical
# libraries and the core's own macros.
set core_config(TYPICAL_LIB_FILES) [concat $core_config(TC_NLDM_LIB_FILES) $core_config(ADDITIONAL_LIBS)]
foreach lib $core_config([string toupper $corner]_LIB_FILES) { read_liberty $lib }

if {$source eq "placeholder"} {
    source $::env(SNN_ROOT)/flow/scripts/top_placeholder.tcl
    set stage 0
} else {
    read_db $::env(TOP_CORE_RESULTS)/$source.odb
    regexp {^(\d+)_} $source -> stage
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
read_sdc $::env(SNN_ROOT)/flow/snn_array/core_views.sdc
source $core_config(PLATFORM_DIR)/setRC.tcl

if {$stage >= 6 && [file exists $::env(TOP_CORE_RESULTS)/$source.spef]} {
    read_spef $::env(TOP_CORE_RESULTS)/$source.spef
} elseif {$stage >= 3} {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The model carries the block's own insertion delay, so no source latency
# is added on top of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name snn_core_$corner -cell_name snn_core \
    [file join $out_dir snn_core_$corner.lib]

# Mean register clock arrival, as sign-off measures it, for the top's
# clock balance. It is 0 ps before the tree.
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {$stage >= 4}]
set latency [open [file join $out_dir snn_core_$corner.latency] w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
# The core routes on M1 to M6 once it is finished, so those layers are closed
# over the whole outline even where a placed database has no shapes yet.
# The stand-in's port flops are unplaced and would leave shapes at the
# origin, so they go before the LEF is written.
if {$corner eq "slow"} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} { odb::dbInst_destroy $inst }
    }
    set die [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers [file join $out_dir snn_core.lef]
}
