#!/usr/bin/env bash
# Run make targets in turn and count them
# Usage: scripts/run_checks.sh TARGET...
passed=0
failed=0
failures=()
mkdir -p build/checks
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
