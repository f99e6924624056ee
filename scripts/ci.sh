#!/usr/bin/env bash
# The checks that run on every landing. Each one counts as passed or failed, and the
# last line gives the totals. The flow through global placement runs beside the
# function checks to keep the run near 20 minutes.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "CI PASS $name"
        passed=$((passed + 1))
    else
        echo "CI FAIL $name (exit $status, log in $out/$name.log)"
        tail -n 30 "$out/$name.log" || true
        failed=$((failed + 1))
    fi
}

# Flow through global placement, in the background
make ci-flow THREADS=8 >"$out/flow.log" 2>&1 &
flow_pid=$!

# Reference model
python3 -m pytest -q tests >"$out/model.log" 2>&1
record model $?

# Reset of the registers in front of the SRAMs, and the check's own bad case
make check-memory-reset-rtl >"$out/memory_reset.log" 2>&1
record memory_reset $?

make selftest-memory-reset TARGETS_DIR=build/ci/targets >"$out/memory_reset_selftest.log" 2>&1
record memory_reset_selftest $?

# Function checks of sign-off
signoff run signoff/dds_line.toml -j 6 --only lock,design,bench,coverage,mutants --out "$out/function" >"$out/function.log" 2>&1
record function $?
grep -E '^SIGNOFF' "$out/function.log" || true

wait "$flow_pid"
flow_status=$?
record flow $flow_status

if [ "$flow_status" -eq 0 ]; then
    signoff run signoff/dds_line.toml --early "$(make -s print-placed-odb)" --out "$out/early" >"$out/early.log" 2>&1
    record early $?
    grep -E '^SIGNOFF' "$out/early.log" || true

    make check-floorplan >"$out/floorplan.log" 2>&1
    record floorplan $?

    make check-power-feeds >"$out/power_feeds.log" 2>&1
    record power_feeds $?

    make check-power-feeds-selftest >"$out/power_feeds_selftest.log" 2>&1
    record power_feeds_selftest $?
else
    echo "CI FAIL early (no placed database)"
    echo "CI FAIL floorplan (no placed database)"
    echo "CI FAIL power_feeds (no grid database)"
    echo "CI FAIL power_feeds_selftest (no grid database)"
    failed=$((failed + 4))
fi

make check-floorplan-selftest >"$out/floorplan_selftest.log" 2>&1
record floorplan_selftest $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
