#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci_logs
passed=0
failed=0

step() {
    local name="$1"
    shift
    local log="build/ci_logs/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log"
    fi
    grep -h '^SIGNOFF ' "$log" | tail -n 1 || true
}

step function signoff run signoff/afyon_rbc.toml --only lock,design,bench,coverage,mutants --out build/ci_function
step eco-copy make eco-src
step eco-function signoff run signoff/afyon_rbc_eco.toml --only lock,design,bench,coverage,mutants --out build/ci_eco_function
step eco12-copy make eco12-src
step eco12-function signoff run signoff/afyon_rbc_1v2.toml --only lock,design,bench,coverage,mutants --out build/ci_eco12_function
step eco13-copy make eco13-src
step eco13-function signoff run signoff/afyon_rbc_1v3.toml --only lock,design,bench,coverage,mutants --out build/ci_eco13_function
step journal-model make journal-sram-check
step metal-marker-bad-input make metal-route-check-bad
step flow make flow-ci
step equivalence make equivalence
step early signoff run signoff/afyon_rbc.toml --early build/flow/3_place.def --out build/ci_early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
