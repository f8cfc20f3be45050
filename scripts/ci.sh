#!/usr/bin/env bash
# ==============================================================================
# ci.sh : runs the CI steps and counts them
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
mkdir -p build/ci

for step in "${steps[@]}"; do
    log="build/ci/$step.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    seconds=$(( $(date +%s) - start ))
    printf 'ci step %-16s %s  %5d s\n' "$step" "$result" "$seconds"
    if [ "$result" = FAIL ]; then
        tail -n 40 "$log" | sed 's/^/    /'
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
