#!/usr/bin/env bash
# =============================================================================
# ci.sh : integration checks run on every landing
# =============================================================================

set -uo pipefail

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci step $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Function checks, both levels
step fabric-function signoff run signoff/ring_fabric.toml --only "$CI_FUNCTION_CHECKS" --out build/ci/ring_fabric
step stop-function   signoff run signoff/ring_stop.toml   --only "$CI_FUNCTION_CHECKS" --out build/ci/ring_stop

# Stop through placement, and early sign-off on its placed database
step stop-place      make stop-place
step stop-early      signoff run signoff/ring_stop.toml --early build/ring_stop/4_place.odb
step stop-floorplan  make check-floorplan

# Top synthesized netlist and its constraints
step top-synth       make top-synth
step top-early       signoff run signoff/ring_fabric.toml --early build/ring_fabric/1_synth.v

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
