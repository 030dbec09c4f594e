#!/bin/sh
# judge.sh BENCH STATUS LOG: verdict on one unit bench run
#
# A run passes on exit 0 with the bench's own pass line (PASS, or BENCH_tb
# PASSED) and no line that starts with ERROR, FAIL or FATAL. Exit 124 is the
# time-out of the run.

bench=$1
status=$2
log=$3

fail() {
    echo "FAIL  $bench: $1"
    if grep -qE '^(ERROR|FAIL|FATAL)' "$log" 2>/dev/null; then
        grep -E '^(ERROR|FAIL|FATAL)' "$log" | head -5 | sed 's/^/      /'
    elif [ -s "$log" ]; then
        tail -5 "$log" | sed 's/^/      /'
    fi
    exit 1
}

[ -s "$log" ] || fail "no output (exit $status)"
[ "$status" -eq 124 ] && fail "time-out"
[ "$status" -eq 0 ] || fail "exit $status"
grep -qE '^(ERROR|FAIL|FATAL)' "$log" && fail "error lines in the log"
grep -qxE "PASS|${bench}_tb PASSED" "$log" || fail "no pass line"

echo "PASS  $bench"
