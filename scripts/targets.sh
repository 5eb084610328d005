#!/usr/bin/env bash
# Layout targets that the sign-off command does not measure, on the final database
set -uo pipefail
cd "$(dirname "$0")/.."

out=${TARGET_OUT:-build/targets}
mkdir -p "$out"
export TARGET_HOLD_REPORT=${TARGET_HOLD_REPORT:-$out/hold_buffers.rpt}
passed=0
failed=0

# One openroad session per check, so that only one corner's Liberty is loaded at a time
check() {
    local name="$1"
    local script="$2"
    shift 2
    local start=$SECONDS
    env "$@" timeout 600 openroad -no_init -exit -threads 4 "scripts/$script" > "$out/$name.log" 2>&1
    local status=$?
    grep -E '^(FAIL|note) ' "$out/$name.log"
    if [ "$status" -eq 124 ]; then
        echo "$name: timed out after 600 s"
    else
        grep -E '^check_[a-z_]+( [a-z]+)*:' "$out/$name.log" | tail -1
    fi
    echo "$name: exit $status after $((SECONDS - start)) s, log in $out/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

for mode in func shift; do
    for corner in slow fast; do
        check "clocks_${mode}_$corner" check_clocks.tcl TARGET_MODE=$mode TARGET_CORNER=$corner
    done
done
check hold_buffers check_hold_buffers.tcl
check outline check_outline.tcl

echo "targets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
