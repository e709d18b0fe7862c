#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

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

verdict() {
    tail -n 1 "$1" | grep -E -q '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
    local config=$1 checks=$2 out=$3
    signoff run "signoff/$config.toml" --only "$checks" --out "build/ci/$config.only" > "$out" 2>&1
    local status=$?
    cat "$out"
    [ $status -eq 0 ] && verdict "$out"
}

signoff_early() {
    local config=$1 input=$2 out=$3
    signoff run "signoff/$config.toml" --early "$input" > "$out" 2>&1
    local status=$?
    cat "$out"
    [ $status -eq 0 ] && verdict "$out"
}

expect_failure() {
    "$@"
    [ $? -eq 1 ]
}

# the bench and its mutants run beside the flow, which takes the other cores
finished() {
    cat "$1"
    [ "$(tail -n 1 "$2")" = 0 ]
}

mkdir -p build/ci
( signoff run signoff/tre_cluster.toml --only lock,design,bench,mutants,coverage --out build/ci/tre_cluster.only \
    > build/ci/function_cluster.txt 2>&1; verdict build/ci/function_cluster.txt; echo $? > build/ci/function_cluster.status ) &
function_job=$!

step "function, tile" signoff_only tre_tile lock,design build/ci/function_tile.txt
step "four-state reset check" make reset-xcheck
step "four-state reset check fails on its bad case" expect_failure scripts/reset_xcheck.sh --case reset_xcheck_bad
step "scan shift fails on its bad case" expect_failure scripts/scan_shift.sh --case scan_shift_bad
sustained_configs() {
    local level
    for level in tre_tile tre_cluster; do
        python3 scripts/sustained_config.py "$level" "build/ci/sustained/$level.toml" \
            --runs tests/cases/sustained_config/runs &&
            signoff validate "build/ci/sustained/$level.toml" || return 1
    done
}

step "sustained-workload configurations" sustained_configs
step "sustained-workload configuration fails on its bad case" expect_failure python3 scripts/sustained_config.py \
    tre_tile build/ci/sustained/bad.toml --config tests/cases/sustained_config/tre_tile.toml \
    --limits tests/cases/sustained_config/tre_tile.limits.toml
step "tile through placement" make place LEVEL=tre_tile THREADS="$threads"
step "tile constraints and floorplan targets" make check LEVEL=tre_tile THREADS="$threads"
step "floorplan check on its cases" make check-cases
step "tile early sign-off" signoff_early tre_tile build/tre_tile/3_place.odb build/ci/early_tile.txt
step "cluster synthesis" make synth LEVEL=tre_cluster THREADS="$threads"
step "cluster early sign-off" signoff_early tre_cluster build/tre_cluster/1_synth.v build/ci/early_cluster.txt

wait "$function_job"
step "function and mutants, cluster" finished build/ci/function_cluster.txt build/ci/function_cluster.status

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
