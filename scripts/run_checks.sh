#!/usr/bin/env bash
# Run make targets and count them
# Usage: scripts/run_checks.sh TARGET...
#        scripts/run_checks.sh TARGET... :: TARGET... [:: TARGET...]
# Targets run in turn. With '::', each group of targets is a lane: the lanes
# run side by side, each in turn, and their reports are shown in lane order
# once all have ended. Lanes must not build the same files; the caller builds
# what they share first. A lane whose report has no count line counts as a
# failed check.
mkdir -p build/checks

if [[ " $* " == *" :: "* ]]; then
    lanes=()
    lane=""
    for arg in "$@"; do
        if [ "$arg" = "::" ]; then
            lanes+=("$lane")
            lane=""
        else
            lane="$lane $arg"
        fi
    done
    lanes+=("$lane")
    pids=()
    for i in "${!lanes[@]}"; do
        # shellcheck disable=SC2086
        "$0" ${lanes[$i]} > "build/checks/lane$i.out" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
    passed=0
    failed=0
    failures=()
    for i in "${!lanes[@]}"; do
        echo "== lane $i:${lanes[$i]}"
        grep -v '^[0-9]* passed, [0-9]* failed$\|^failed: ' "build/checks/lane$i.out"
        count=$(grep '^[0-9]* passed, [0-9]* failed$' "build/checks/lane$i.out" | tail -1)
        if [ -z "$count" ]; then
            echo "   FAIL: lane $i ended without a count (build/checks/lane$i.out)"
            failed=$((failed + 1))
            failures+=("lane$i")
            continue
        fi
        read -r p _ f _ <<< "$count"
        passed=$((passed + p))
        failed=$((failed + f))
        if [ "$f" -ne 0 ]; then
            failures+=($(grep '^failed: ' "build/checks/lane$i.out" | sed 's/^failed: //'))
        fi
    done
    [ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

passed=0
failed=0
failures=()
for target in "$@"; do
    echo "== check: $target"
    start=$(date +%s)
    if make --no-print-directory "$target" > "build/checks/$target.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass: $target ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "   FAIL: $target ($(( $(date +%s) - start )) s), last lines of build/checks/$target.log:"
        tail -25 "build/checks/$target.log" | sed 's/^/     /'
    fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
