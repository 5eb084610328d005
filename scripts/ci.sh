#!/usr/bin/env bash
# Landing checks: every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name failed"
    fi
}

# Testbench on the RTL, and mutants judged by the same runs
step function signoff run signoff/arran_ttr.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j 8

# Flow through global placement, which stops on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies
step place make place

# Placed design against the floorplan and scan plan, and the constraints against the limits
step plan make check-plan
step tm2 make check-tm2
step early make early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
