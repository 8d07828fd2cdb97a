#!/usr/bin/env bash
# Runs make targets in order, each with its own log, and prints a summary line.
# STEP_LOGS names the log folder and STEP_TAIL the lines of a failed step's log that are shown.
set -u
cd "$(dirname "$0")/.."
logs=${STEP_LOGS:-build/ci}
tail_lines=${STEP_TAIL:-30}
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    elif [ "$tail_lines" -gt 0 ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n "$tail_lines" "$log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), see $log"
    fi
}

for target in "$@"; do
    step "$target" make --no-print-directory "$target"
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
