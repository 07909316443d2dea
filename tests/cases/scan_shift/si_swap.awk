# ============================================================================
# si_swap.awk
# Bad netlist: SI nets of two scan flops swapped
# ============================================================================
# Read the netlist twice: the first pass finds the SI connections of the
# first two SDFH instances, the second prints the netlist with them swapped.

FNR == 1 { pass++ }

/^ [A-Za-z_][A-Za-z0-9_]* / { cell = $1 }

pass == 1 && found < 2 && cell ~ /^SDFH/ && match($0, /\.SI\([^)]*\)/) {
    found++
    pin[found]  = substr($0, RSTART, RLENGTH)
    line[found] = FNR
}

pass == 2 {
    if (FNR == line[1] || FNR == line[2]) {
        match($0, /\.SI\([^)]*\)/)
        other = FNR == line[1] ? pin[2] : pin[1]
        $0 = substr($0, 1, RSTART - 1) other substr($0, RSTART + RLENGTH)
    }
    print
}

END {
    if (found < 2) {
        print "si_swap.awk: fewer than two scan flops" > "/dev/stderr"
        exit 1
    }
}
