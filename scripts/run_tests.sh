#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Project test suite, as CI runs it
# ============================================================================
# Each test is a make target. The function checks run beside the flow, so
# that the whole suite takes about as long as the core flow alone. A test
# passes only on exit status 0; its log is kept under build/tests/.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/tests
mkdir -p "$logs"

# Background group: sign-off function checks of both levels
background=(test-model test-vectors check-reset-x test-check-reset-x check-port-registers test-check-port-registers \
    check-spine-latency test-check-spine-latency \
    test-function-core test-function-top)

# Foreground group: the core through placement, the top through its
# floorplan, and the checks that read them
foreground=(test-check-floorplan ci-flow test-ci-flow test-early-core top-synth check-floorplan-top \
    test-check-floorplan-top test-early-top)

run_group() {
    local status_file=$1
    shift
    for target in "$@"; do
        start=$(date +%s)
        if make --no-print-directory "$target" >"$logs/$target.log" 2>&1; then
            verdict=PASS
        else
            verdict=FAIL
        fi
        echo "$verdict $target $(( $(date +%s) - start ))" >>"$status_file"
        echo "$verdict $target ($(( $(date +%s) - start )) s)"
    done
}

rm -f "$logs"/status.*
run_group "$logs/status.background" "${background[@]}" &
background_pid=$!
run_group "$logs/status.foreground" "${foreground[@]}"
wait "$background_pid"

# Results
passed=$(cat "$logs"/status.* | grep -c '^PASS' || true)
failed=$(cat "$logs"/status.* | grep -c '^FAIL' || true)
expected=$(( ${#background[@]} + ${#foreground[@]} ))
if [ $(( passed + failed )) -ne "$expected" ]; then
    echo "tests: $(( passed + failed )) results for $expected tests"
    failed=$(( failed + expected - passed - failed ))
fi

for log in $(grep -h '^FAIL' "$logs"/status.* | awk '{print $2}'); do
    echo "==== $log (last lines of $logs/$log.log)"
    tail -n 25 "$logs/$log.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
