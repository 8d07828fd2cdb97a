#!/usr/bin/env bash
# Runs make targets, each with its own log, and prints a summary line.
# STEP_LOGS names the log folder and STEP_TAIL the lines of a failed step's log that are shown.
# Targets separated by "--" form groups that run side by side, each group's targets in order, so
# targets that share a prerequisite belong to one group.
set -u
cd "$(dirname "$0")/.."
logs=${STEP_LOGS:-build/ci}
tail_lines=${STEP_TAIL:-30}
mkdir -p "$logs"

# one group of steps: its lines go to RESULT, and to the terminal as well when SHOW is 1; the
# names of its passed and failed steps go to RESULT.passed and RESULT.failed
run_group() {
    local result=$1 show=$2
    shift 2
    local name log start line
    for name in "$@"; do
        log=$logs/$name.log
        start=$SECONDS
        if make --no-print-directory "$name" >"$log" 2>&1; then
            line="pass $name ($((SECONDS - start)) s)"
            echo "$name" >>"$result.passed"
        else
            echo "$name" >>"$result.failed"
            if [ "$tail_lines" -gt 0 ]; then
                line="FAIL $name ($((SECONDS - start)) s), last lines of $log:"$'\n'"$(tail -n "$tail_lines" "$log")"
            else
                line="FAIL $name ($((SECONDS - start)) s), see $log"
            fi
        fi
        echo "$line" >>"$result"
        if [ "$show" -eq 1 ]; then
            echo "$line"
        fi
    done
}

groups=()
current=()
for argument in "$@"; do
    if [ "$argument" = "--" ]; then
        groups+=("${current[*]}")
        current=()
    else
        current+=("$argument")
    fi
done
groups+=("${current[*]}")

for index in "${!groups[@]}"; do
    : >"$logs/group$index.result"
    : >"$logs/group$index.result.passed"
    : >"$logs/group$index.result.failed"
done

# A single group runs in the foreground and shows each step as it ends; several groups show their
# lines when all have ended.
if [ "${#groups[@]}" -eq 1 ]; then
    # shellcheck disable=SC2086
    run_group "$logs/group0.result" 1 ${groups[0]}
else
    pids=()
    for index in "${!groups[@]}"; do
        # shellcheck disable=SC2086
        run_group "$logs/group$index.result" 0 ${groups[$index]} &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
    for index in "${!groups[@]}"; do
        cat "$logs/group$index.result"
    done
fi

passed=0
failures=()
for index in "${!groups[@]}"; do
    passed=$((passed + $(wc -l <"$logs/group$index.result.passed")))
    while read -r name; do
        failures+=("$name")
    done <"$logs/group$index.result.failed"
done
failed=${#failures[@]}
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
