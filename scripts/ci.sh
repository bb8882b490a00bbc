#!/usr/bin/env bash
# =============================================================================
# ci.sh : integration checks run on every landing
# =============================================================================

set -uo pipefail

checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
log=build/ci
mkdir -p $log

passed=0
failed=0
failures=""

record() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci step $name: FAIL ($seconds s)"
    fi
}

step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    "$@"
    record "$name" $? $((SECONDS - start))
}

# -----------------------------------------------------------------------------
# Function checks, both levels, in the background
# -----------------------------------------------------------------------------

start=$SECONDS
signoff run signoff/ring_fabric.toml --only "$checks" -j 4 --out $log/ring_fabric > $log/ring_fabric.log 2>&1 &
fabric_pid=$!
signoff run signoff/ring_stop.toml --only "$checks" -j 4 --out $log/ring_stop > $log/ring_stop.log 2>&1 &
stop_pid=$!

# -----------------------------------------------------------------------------
# Stop through placement, early sign-off and floorplan targets
# -----------------------------------------------------------------------------

step stop-place      make stop-place
step stop-early      signoff run signoff/ring_stop.toml --early build/ring_stop/4_place.odb
step stop-floorplan  make check-floorplan
step floorplan-bad   make check-floorplan-bad
step scan-shift      make check-scan
step scan-shift-bad  make check-scan-bad
step xstate          make check-xstate
step xstate-bad      make check-xstate-bad

# -----------------------------------------------------------------------------
# Top synthesized netlist and its constraints
# -----------------------------------------------------------------------------

step stop-abstract   make stop-abstract
step top-synth       make top-synth
step top-early       signoff run signoff/ring_fabric.toml --early build/ring_fabric/1_synth.v

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

wait $fabric_pid
fabric_status=$?
tail -40 $log/ring_fabric.log
record fabric-function $fabric_status $((SECONDS - start))

wait $stop_pid
stop_status=$?
tail -40 $log/ring_stop.log
record stop-function $stop_status $((SECONDS - start))

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
