# ============================================================================
# flat_names.tcl
# Escape hierarchy separators in tool-made names
# ============================================================================

# The tree builder names a clock gate's clone and its output net after the
# gate's hierarchical name with a bare '/' (clone_1_u_ingress/u_s0_gate/u_icg).
# read_spef takes that as a path through a module instance that doesn't
# exist and drops the net's parasitics, so the separators are escaped, as in
# the tree builder's own buffer names.
proc escape_flat_names {block} {
    set modules {}
    foreach child [[$block getTopModule] getChildren] {
        dict set modules [$child getName] 1
    }

    set count 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        set bare [string map {"\\/" ""} $name]
        if {[string first / $bare] < 0} continue
        if {[dict exists $modules [lindex [split $bare /] 0]]} continue
        set escaped [regsub -all {([^\\])/} $name {\1\\/}]
        if {![$object rename $escaped]} {
            error "flat_names: $name could not be renamed $escaped"
        }
        incr count
    }
    puts "flat_names: $count names escaped"
    return $count
}
