# ============================================================================
# tie_low.awk
# Bad netlist: one pin of the first instance of a cell tied low
# ============================================================================
# Usage: awk -v cell=REGEX -v pin=NAME -f tie_low.awk NETLIST

/^ [A-Za-z_][A-Za-z0-9_]* / { current = $1 }

!done && current ~ cell && match($0, "\\." pin "\\([^)]*\\)") {
    $0 = substr($0, 1, RSTART - 1) "." pin "(1'b0)" substr($0, RSTART + RLENGTH)
    done = 1
}

{ print }

END {
    if (!done) {
        print "tie_low.awk: no " pin " pin on a " cell " instance" > "/dev/stderr"
        exit 1
    }
}
