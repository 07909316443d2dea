# ============================================================================
# sram_clock_detach.tcl
# Take the SRAM clock pins off the tree before CTS
# ============================================================================

# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flops. Their clock pins are therefore taken off here and hung
# on the register tree by post_cts.tcl.

set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "sram_clock_detach: [llength $::sram_clock_pins] SRAM clock pins detached"
