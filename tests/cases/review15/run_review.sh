#!/bin/bash
# usage: run_review.sh MODE BINARY LOG_DIR TEST@PERIOD...
# MODE pass: every run ends in BENCH PASS with no monitor FAIL, and each monitor gives PASS in at
# least one run. MODE MONITOR, PROBE or RETX: that monitor fails in at least one run.
mode=$1
binary=$2
log_dir=$3
shift 3
timeout_seconds=${REVIEW15_TIMEOUT:-1800}

if [ ! -x "$binary" ]; then
    echo "no bench binary at $binary"
    exit 2
fi
mkdir -p "$log_dir"

run_one() {
    local test=${1%@*} period=${1#*@}
    timeout "$timeout_seconds" "$binary" +verilator+seed+1 +test=$test +period_ns=$period > "$log_dir/${test}_$period.log" 2>&1
    echo $? > "$log_dir/${test}_$period.status"
}
export -f run_one
export binary log_dir timeout_seconds
printf '%s\n' "$@" | xargs -P 4 -I{} bash -c 'run_one {}'

failed=0
declare -A passes fails
for run in "$@"; do
    test=${run%@*}
    period=${run#*@}
    log=$log_dir/${test}_$period.log
    bench=$(grep -h "BENCH \(PASS\|FAIL\)" "$log" | tail -1 | cut -c1-120)
    last=$(grep -v '^- ' "$log" | grep -v "^\(MONITOR\|PROBE\|RETX\)" | tail -1)
    if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^%Error" "$log"; then
        failed=1
        [ -z "$bench" ] && bench="no verdict, exit $(cat "$log_dir/${test}_$period.status")"
    fi
    verdicts=""
    for monitor in MONITOR PROBE RETX; do
        verdict=$(grep -h "^$monitor \(PASS\|FAIL\|NONE\)$" "$log" | tail -1)
        verdict=${verdict#$monitor }
        grep -q "^$monitor FAIL" "$log" && verdict=FAIL
        if [ -z "$verdict" ]; then
            verdict=missing
            failed=1
        fi
        [ "$verdict" = PASS ] && passes[$monitor]=1
        [ "$verdict" = FAIL ] && fails[$monitor]=1
        verdicts="$verdicts $monitor=$verdict"
    done
    printf '%-14s %-6s %-22s%s\n' "$test" "$period" "$bench" "$verdicts"
    grep -h "^FIGURE\|^MONITOR [0-9N]\|^PROBE \(request\|reg_ack\)\|^RETX [0-9]\|^\(MONITOR\|PROBE\|RETX\) FAIL \[" "$log" | head -8 | sed 's/^/    /'
done

case $mode in
    pass)
        for monitor in MONITOR PROBE RETX; do
            [ -n "${fails[$monitor]}" ] && failed=1
            [ -z "${passes[$monitor]}" ] && { echo "$monitor passed in no run"; failed=1; }
        done
        [ $failed = 0 ] && echo "PASS review15 bench" || echo "FAIL review15 bench"
        exit $failed ;;
    MONITOR|PROBE|RETX)
        if [ -n "${fails[$mode]}" ]; then
            echo "$mode failed on the bad input, as it must"
            exit 0
        fi
        echo "FAIL review15: $mode did not fail on the bad input"
        exit 1 ;;
    *)
        echo "unknown mode $mode"
        exit 2 ;;
esac
