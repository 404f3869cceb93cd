#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci_logs
passed=0
failed=0

# a step runs in the background and reports when it is collected, so that several can run side
# by side; a missing status file counts as a failure
started() {
    local name="$1"
    shift
    rm -f "build/ci_logs/$name.status"
    ( start=$SECONDS; "$@" >"build/ci_logs/$name.log" 2>&1; echo "$? $((SECONDS - start))" >"build/ci_logs/$name.status" ) &
}
finished() {
    local name="$1" code seconds
    read -r code seconds <"build/ci_logs/$name.status" || { code=1; seconds=0; }
    if [ "$code" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($seconds s), last lines of build/ci_logs/$name.log:"
        tail -n 40 "build/ci_logs/$name.log"
    fi
    grep -h '^SIGNOFF ' "build/ci_logs/$name.log" | tail -n 1 || true
}
step() {
    started "$@"
    wait
    finished "$1"
}

step eco-copy make eco-src
step eco12-copy make eco12-src
step eco13-copy make eco13-src build/eco13/design_complete.json

# a run of several steps in order, in the background, each with its own log and status
sequence() {
    local name
    while [ $# -gt 0 ]; do
        name="$1"
        shift
        local words=()
        while [ $# -gt 0 ] && [ "$1" != ";" ]; do
            words+=("$1")
            shift
        done
        [ $# -gt 0 ] && shift
        rm -f "build/ci_logs/$name.status"
        local start=$SECONDS
        "${words[@]}" >"build/ci_logs/$name.log" 2>&1
        echo "$? $((SECONDS - start))" >"build/ci_logs/$name.status"
    done
}

# the function checks of the five releases run side by side, three cores each; the layout steps
# start once two of them have ended, so that the cores are never oversubscribed
functions="function:afyon_rbc eco-function:afyon_rbc_eco eco12-function:afyon_rbc_1v2 eco13-function:afyon_rbc_1v3 rel14-function:afyon_rbc_1v4"
for pair in $functions; do
    started "${pair%%:*}" signoff run "signoff/${pair#*:}.toml" --only lock,design,bench,coverage,mutants -j 3 \
        --out "build/ci_${pair%%:*}"
done
wait -n
wait -n

# release 1.0 through global placement, with its proof, early check and floorplan checks
sequence flow make flow-ci \; \
    equivalence make equivalence \; \
    early signoff run signoff/afyon_rbc.toml --early build/flow/3_place.def --out build/ci_early \; \
    floorplan make check-floorplan \; \
    floorplan-bad-input make check-floorplan-bad &

# release 1.4 through global placement, then its proofs beside its early check and gate checks
(
    sequence rel14-flow make rel14-flow-ci
    sequence rel14-equivalence make equivalence-1v4 \; \
        rel14-rtl-proof make rtl-proof-1v4 \; \
        rel14-rtl-proof-bad-input make rtl-proof-1v4-bad &
    sequence rel14-early signoff run signoff/afyon_rbc_1v4.toml --early build/rel14/flow/3_place.def \
            --out build/ci_rel14_early \; \
        rel14-gates make gate-check GATES_DB=build/rel14/flow/3_place.odb CHECKS_DIR=build/rel14/checks \; \
        rel14-gates-bad-input make gate-check-bad GATES_DB=build/rel14/flow/3_place.odb CHECKS_DIR=build/rel14/checks
    wait
) &

# release 1.5, the 130 MHz grade, through global placement with its early check at the grade's clocks,
# then the equivalence of that netlist, the proof that catches a stuck reset synchronizer stage, the
# reset-domain crossing check with its bad input, and the function checks of its bench
sequence rel15-flow-early sh -c "make rel15-flow-ci && signoff run signoff/afyon_rbc_130.toml --early build/rel15/flow/3_place.def --out build/ci_rel15_early" \; \
    rel15-equivalence make equivalence-1v5 \; \
    rel15-reset-stage-bad-input make rtl-fault-1v5-reset \; \
    rel15-rdc make rdc-1v5 \; \
    rdc-bad-input make rdc-bad \; \
    rel15-function signoff run signoff/afyon_rbc_130.toml --only lock,design,bench,coverage,mutants -j 3 \
        --out build/ci_rel15-function &

sequence journal-model make journal-sram-check \; \
    metal-marker-bad-input make metal-route-check-bad \; \
    rel14-rounds make rounds \; \
    rel15-rounds make rounds-1v5 \; \
    rel15-rounds-bad-input make rounds-1v5-faults &

# release 1.6, the 1.5 RTL at 115 MHz, through global placement with its early check
sequence rel16-flow-early sh -c "make rel16-flow-ci && signoff run signoff/afyon_rbc_1v6.toml --early build/rel16/flow/3_place.def --out build/ci_rel16_early" &
wait

for pair in $functions; do
    finished "${pair%%:*}"
done
for name in rel15-flow-early rel15-equivalence rel15-reset-stage-bad-input rel15-rdc rdc-bad-input rel15-function journal-model metal-marker-bad-input rel14-rounds rel15-rounds rel15-rounds-bad-input rel16-flow-early flow equivalence early floorplan \
    floorplan-bad-input rel14-flow rel14-equivalence rel14-rtl-proof rel14-rtl-proof-bad-input rel14-early \
    rel14-gates rel14-gates-bad-input; do
    finished "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
