#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step, log it, and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Read a sign-off run's verdict: PARTIAL or OPEN passes, anything else fails
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@"
    grep -h "^SIGNOFF\|^PASS\|^FAIL\|^ERROR\|^OPEN" "build/ci/$name.log" | sed "s/^/ci: $name: /"
}

# Hold the project to the locked limits
step lock signoff lock

# Make the SRAM views without power groups that the partition's configuration names
step sram-views make top-sram-views

# Sources, bench, coverage and mutants at each level, and the clock gate and ring acknowledge checks, beside the flow
# steps below
# They share no file with those steps, so they run in the background and are counted at the end.
function_runs() {
    passed=0
    failed=0
    failures=()
    signoff_step partition-function signoff/book_partition.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-partition
    signoff_step top-function signoff/event_reconstructor.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-top
    step clock-gates make clock-gates
    step clock-gates-broken make clock-gates-broken
    step ring-acknowledge make ring-acknowledge
    step ring-acknowledge-broken make ring-acknowledge-broken
    echo "$passed $failed ${failures[*]:-}" > build/ci/function.counts
}
rm -f build/ci/function.counts
function_runs > build/ci/function.out 2>&1 &
function_pid=$!

# Flow of the partition through global placement, its checks and the equivalence proof
step partition-flow make partition-ci

# Four-state reset check and its refusal of a bad input
step xcheck make xcheck
step xcheck-broken make xcheck-broken

# Scan shift through every chain of the placed partition, and its refusal of a cut chain
step scan-shift-partition make scan-shift-partition
step scan-shift-partition-broken make scan-shift-partition-broken

# Constraints of every level before routing
signoff_step partition-early signoff/book_partition.toml --early build/book_partition/6_scan_stitch.def --out build/ci/early-partition
# Partition views from its clock tree for the top, then the top through placement
step partition-views make partition-early-views
step top-flow make top-placed-report
signoff_step top-early signoff/event_reconstructor.toml --early build/top/6_scan_stitch.def --out build/ci/early-top

# Count the background runs
wait "$function_pid"
cat build/ci/function.out
if [ -f build/ci/function.counts ]; then
    read -r function_passed function_failed function_failures < build/ci/function.counts
    passed=$((passed + function_passed))
    failed=$((failed + function_failed))
    failures+=($function_failures)
else
    failed=$((failed + 1))
    failures+=("function-runs")
    echo "ci: function runs left no counts"
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
