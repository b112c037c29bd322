#!/bin/sh
# Run one testbench binary under a time limit and judge its log
# usage: tb/bench_run.sh LOG LIMIT_SECONDS [VERDICT] -- COMMAND...
set -u
usage() {
    echo "bench_run: usage: $0 LOG LIMIT_SECONDS [VERDICT] -- COMMAND..."
    exit 1
}
test $# -ge 4 || usage
log=$1
limit=$2
shift 2
verdict=""
if [ "${1:-}" != "--" ]; then
    verdict=${1:-}
    shift
fi
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
    usage
fi
shift
name=$(basename "$log" .log)

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
wall=$(( $(date +%s) - start ))

grep -E '^(differential|spacing|queue_burst|queue_restart|queue_entries|engine spacing|FIGURE|run )' "$log"
grep -E '^- Verilator: \$finish' "$log"
echo "$name: exit status $status, wall time $wall s"

# A run passes only on its own last BENCH line, with no error anywhere
fail() {
    grep -E '%Error|^ERROR' "$log" | head -5
    echo "$name: FAIL: $1"
    exit 1
}
test "$status" -eq 124 && fail "time limit of $limit s reached"
test "$status" -eq 0 || fail "exit status $status"
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
test "$last" = "BENCH PASS" || fail "no BENCH PASS"
grep -q '^BENCH FAIL' "$log" && fail "BENCH FAIL in the log"
grep -qE '%Error|^ERROR' "$log" && fail "errors in the log"
if [ -n "$verdict" ]; then
    grep -q "^$verdict FAIL" "$log" && fail "$(grep "^$verdict FAIL" "$log" | head -1)"
    grep -qx "$verdict PASS" "$log" || fail "no $verdict PASS line"
fi
echo "$name: PASS"
