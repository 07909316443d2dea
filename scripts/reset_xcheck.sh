#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset simulation of snn_core and snn_array
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--out DIR] [--replace RTL=COPY]... [core] [array]" >&2
    exit 2
}

out=build/checks/reset_xcheck
replacements=()
levels=()
while [ $# -gt 0 ]; do
    case $1 in
        --out)     out=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        core|array) levels+=("$1"); shift ;;
        *)         usage ;;
    esac
done
[ ${#levels[@]} -eq 0 ] && levels=(core array)

# The output folder is emptied first, so it must lie in the build tree
case $out in
    build/*) ;;
    *) echo "reset_xcheck: FAIL output folder $out is not under build/"; exit 2 ;;
esac

PYTHON=${PYTHON:-python3}
TIMEOUT=${TIMEOUT:-600}
for tool in iverilog vvp "$PYTHON" timeout; do
    command -v "$tool" >/dev/null || { echo "reset_xcheck: FAIL no $tool on the path"; exit 1; }
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The RTL lists are the design files of each level. A replacement stands in
# for one RTL file, which is how a bad case is checked.
models=(tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)

rtl_files() {
    "$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

substitute() {
    local file
    while read -r file; do
        for pair in "${replacements[@]}"; do
            [ "$file" = "${pair%%=*}" ] && file=${pair#*=}
        done
        echo "$file"
    done
}

for pair in "${replacements[@]}"; do
    [ -f "${pair#*=}" ] || { echo "reset_xcheck: FAIL no replacement file ${pair#*=}"; exit 1; }
done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
status=0
for level in "${levels[@]}"; do
    case $level in
        core)  design=designs/snn_core.json; bench=tb/reset_xcheck_core_tb.sv;  top=reset_xcheck_core_tb ;;
        array) design=design.json;           bench=tb/reset_xcheck_array_tb.sv; top=reset_xcheck_array_tb ;;
    esac
    work=$out/$level
    rm -rf "$work"
    mkdir -p "$work"

    if ! mapfile -t rtl < <(rtl_files "$design" | substitute) || [ ${#rtl[@]} -eq 0 ]; then
        echo "reset_xcheck: $level FAIL no RTL list in $design"
        status=1
        continue
    fi
    for pair in "${replacements[@]}"; do
        printf '%s\n' "${rtl[@]}" | grep -qxF "${pair#*=}" && echo "reset_xcheck: $level uses ${pair#*=} for ${pair%%=*}"
    done

    start=$(date +%s)

    # Compile. A construct that Icarus cannot read stops the level, with
    # the tool's own file, line and message.
    timeout "$TIMEOUT" iverilog -g2012 -o "$work/sim.vvp" -s "$top" "${rtl[@]}" "${models[@]}" "$bench" \
        >"$work/compile.log" 2>&1
    compiled=$?
    if [ $compiled -ne 0 ] || grep -qE ': (sorry:|error:|syntax error)' "$work/compile.log"; then
        echo "reset_xcheck: $level FAIL Icarus could not read the sources (exit $compiled)"
        grep -E ': (sorry:|error:|syntax error)' "$work/compile.log" | head -20
        status=1
        continue
    fi

    timeout "$TIMEOUT" vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
    ran=$?
    seconds=$(( $(date +%s) - start ))

    # Verdict: the bench's pass line last, and nothing that reads as a fault
    verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -n 1)
    faults=$(grep -cE '^XCHECK FAIL|^(ERROR|FATAL)|\$error|Assertion' "$work/sim.log")
    sed -n "s/^XCHECK NOTE:\? */reset_xcheck: $level /p" "$work/sim.log"
    if [ $ran -eq 0 ] && [ "$verdict" = "XCHECK PASS" ] && [ "$faults" -eq 0 ]; then
        echo "reset_xcheck: $level PASS ($seconds s)"
    else
        grep -E '^XCHECK FAIL|^(ERROR|FATAL)|\$error|Assertion' "$work/sim.log" | head -25 | sed -e "s/^XCHECK FAIL:\? */FAIL /" -e "s/^/reset_xcheck: $level /"
        [ $ran -eq 124 ] && echo "reset_xcheck: $level timed out after $TIMEOUT s"
        [ -z "$verdict" ] && echo "reset_xcheck: $level the bench gave no verdict (exit $ran)"
        echo "reset_xcheck: $level FAIL ($seconds s, log $work/sim.log)"
        status=1
    fi
done

exit $status
