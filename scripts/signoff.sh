#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command on each, and the project's
# own checks; ends with one line for each and fails if any fails
set -uo pipefail
cd "$(dirname "$0")/.."

# The layouts of record were built at these thread counts, and the router repeats its
# result exactly only at the same count.
tile_threads=${TILE_THREADS:-14}
cluster_threads=${CLUSTER_THREADS:-8}
threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/checks

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# only SIGNOFF PASS signs a level off
signoff_level() {
    local level=$1
    signoff run "signoff/$level.toml" -j "$threads" > "build/checks/signoff_$level.txt" 2>&1
    local status=$?
    tail -n 40 "build/checks/signoff_$level.txt"
    # the verdict line reads "SIGNOFF PASS LEVEL: ..."
    [ $status -eq 0 ] && [[ "$(tail -n 1 "build/checks/signoff_$level.txt")" == "SIGNOFF PASS $level:"* ]]
}

step "tile to GDS" make finish LEVEL=tre_tile THREADS="$tile_threads"
step "tile sign-off" signoff_level tre_tile
step "cluster to GDS" make finish LEVEL=tre_cluster THREADS="$cluster_threads"
step "cluster sign-off" signoff_level tre_cluster

step "four-state reset check" make reset-xcheck
step "scan shift, tile" scripts/scan_shift.sh --level tre_tile --netlist build/tre_tile/6_final.v
step "scan shift, cluster" scripts/scan_shift.sh --level tre_cluster \
    --netlist build/tre_cluster/6_final.v --netlist build/tre_tile/6_final.v
step "flat timing and skew" make flat-timing THREADS="$threads"
step "layout targets" make layout-targets
step "power and IR under the sustained workload" make ir-sustained THREADS="$threads"
step "per-instance IR" make ir-table
step "every long bench run against the power virus" make workload-power THREADS=4
step "hand-off views" make handoff THREADS="$threads"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
