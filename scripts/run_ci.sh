#!/bin/sh
# runs each make target in turn, keeps going after a failure, and exits non-zero if any failed
logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $step ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $logs/$step.log:"
        tail -25 "$logs/$step.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
