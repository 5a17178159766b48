#!/bin/bash
# Runs the testbench once per case and counts the runs that exit 0 with BENCH PASS as their last line.
# Usage: run_cases.sh LOG_DIR PERIOD_NS "CASE..." COMMAND [ARGUMENT...]
# With BENCH_EXPECT=fail every run must fail, as it must on a bad input.

set -u
expect=${BENCH_EXPECT:-pass}

log_dir=$1
period_ns=$2
cases=$3
shift 3

mkdir -p "$log_dir"
passed=0
failed=0

if [ -z "$cases" ]; then
    echo "bench: no case folder with an events.hex under tests/cases"
    echo "0 passed, 1 failed"
    exit 1
fi

for name in $cases; do
    log=$log_dir/$(basename "$name").log
    start=$(date +%s%N)
    "$@" +test="$name" +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    seconds=$(printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000)))

    # Verilator closes every run with its own report lines, which start with a dash.
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %8s s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 'BENCH FAIL' "$log")
        [ -n "$reason" ] || reason="exit $status, last line: $last"
        printf 'FAIL  %-28s %8s s  %s\n' "$name" "$seconds" "$reason"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
if [ "$expect" = fail ]; then
    [ "$passed" -eq 0 ] && echo "every run failed on its bad input, as it must"
    [ "$passed" -eq 0 ]
else
    [ "$failed" -eq 0 ]
fi
