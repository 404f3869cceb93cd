#!/bin/bash
# usage: bench_runs.sh MODE BINARY LOG_DIR RUN...
# Each RUN is test@period_ns. The runs go side by side, REL15_JOBS at a time, each with a time-out of
# REL15_TIMEOUT seconds. MODE decides the exit status:
#   pass     every run passes, and every flash_fault run prints its CASE line
#   record   every run gives a verdict
#   catch    at least one run fails
mode=$1
binary=$2
log_dir=$3
shift 3
jobs=${REL15_JOBS:-5}
timeout_seconds=${REL15_TIMEOUT:-1800}
seed=${REL15_SEED:-1}

if [ ! -x "$binary" ]; then
    echo "no bench binary at $binary"
    exit 2
fi
mkdir -p "$log_dir"

run_one() {
    local test=${1%@*} period=${1#*@}
    local log=$log_dir/${test}_$period.log
    local start=$(date +%s)
    timeout "$timeout_seconds" "$binary" +verilator+seed+$seed +test=$test +period_ns=$period > "$log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$log_dir/${test}_$period.status"
}
export -f run_one
export binary log_dir timeout_seconds seed
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

# a run passes when its last line is BENCH PASS and it has no BENCH FAIL and no %Error, as in the
# bench target of the make include
passed=0
failed=0
silent=0
missing_case=0
for run in "$@"; do
    test=${run%@*}
    period=${run#*@}
    log=$log_dir/${test}_$period.log
    read exit_code seconds < "$log_dir/${test}_$period.status"
    verdict=$(grep -h "BENCH \(PASS\|FAIL\)" "$log" | tail -1 | cut -c1-150)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error" "$log"; then
        passed=$((passed + 1))
    elif [ -z "$verdict" ]; then
        silent=$((silent + 1))
        failed=$((failed + 1))
        [ "$exit_code" = 124 ] && verdict="no verdict, time-out" || verdict="no verdict, exit $exit_code"
    else
        failed=$((failed + 1))
    fi
    printf '%-14s %-6s %5s s  %s\n' "$test" "$period" "$seconds" "$verdict"
    if [ "$test" = flash_fault ]; then
        case_line=$(grep -n "CASE " "$log" | head -1)
        if [ -n "$case_line" ]; then
            echo "                      line ${case_line%%:*}: ${case_line#*:}"
        else
            echo "                      no CASE line"
            missing_case=$((missing_case + 1))
        fi
    fi
done
echo "$passed passed, $failed failed ($silent without a verdict)"

case $mode in
    pass) [ "$failed" = 0 ] && [ "$missing_case" = 0 ] ;;
    record) [ "$silent" = 0 ] ;;
    catch) [ "$failed" -gt 0 ] ;;
    *) echo "unknown mode $mode"; exit 2 ;;
esac
