#!/usr/bin/env bash
# Full rebuild and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/release

# Run one named step, log it, and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: $name: $*"
    if "$@" > "build/release/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $((SECONDS - start)) s, see build/release/$name.log"
    fi
    grep -h "^SIGNOFF" "build/release/$name.log" | sed "s/^/signoff: $name: /"
}

# Build each level to its GDS and views
step partition-layout make partition-layout
step top-layout make top-final

# Run the project's own checks of the layouts beside the partition's sign-off run
# They read only the layouts, so they are counted when the group ends.
own_checks() {
    passed=0
    failed=0
    failures=()
    step flat-timing make flat-timing
    step scan-shift-partition make scan-shift-partition PARTITION_SCAN_NETLIST=build/book_partition/final/book_partition.v
    step scan-shift-top make scan-shift-top
    step xcheck make xcheck
    step targets make targets
    step grid-ir make top-grid-ir
    step clock-levels make clock-levels
    step handoff make handoff
    echo "$passed $failed ${failures[*]:-}" > build/release/own_checks.counts
}
step sram-views make top-sram-views
rm -f build/release/own_checks.counts
own_checks > build/release/own_checks.out 2>&1 &
own_pid=$!

# Judge the partition and the top, one whole run at a time, under the release bars
# A release run holds its figures to runs/signoff.csv, which a run of its own with --record writes.
jobs=${SIGNOFF_JOBS:-10}
step partition-signoff signoff run signoff/book_partition.toml -j "$jobs" --release

# Count the own checks
wait "$own_pid"
cat build/release/own_checks.out
if [ -f build/release/own_checks.counts ]; then
    read -r own_passed own_failed own_failures < build/release/own_checks.counts
    passed=$((passed + own_passed))
    failed=$((failed + own_failed))
    failures+=($own_failures)
else
    failed=$((failed + 1))
    failures+=("own-checks")
    echo "signoff: the own checks left no counts"
fi

step top-signoff signoff run signoff/event_reconstructor.toml -j "$jobs" --release

# Static IR at 1.25 times the power that the top's run measured
step ir-peak make ir-peak

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
