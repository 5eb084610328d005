#!/usr/bin/env bash
# Sign-off run on the final layout, then the project's own checks; any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:-base}
results=build/flow/results/ihp-sg13g2/arran_ttr/$variant
config=${SIGNOFF_CONFIG:-signoff/arran_ttr.toml}
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        echo "signoff: $name failed"
    fi
}

for file in 6_final.odb 6_final.gds 6_final.v 1_2_yosys.v; do
    if [ ! -s "$results/$file" ]; then
        echo "signoff: $results/$file is missing"
        exit 1
    fi
done

# The installed sign-off command, whole, in both modes at both corners
step signoff signoff run "$config" -j 8 ${SIGNOFF_ARGS:-}

# Targets that the command does not measure
step targets bash scripts/targets.sh
step tm2 env CHECK_DB="$results/6_final.odb" openroad -no_init -exit -threads 4 scripts/check_tm2_spacing.tcl
step plan env FLOW_RESULTS="$results" FLOW_REPORTS=build/flow/reports/ihp-sg13g2/arran_ttr/$variant PLAN_STAGE=6_final \
    openroad -no_init -exit -threads 4 scripts/check_plan.tcl
step resets env CHECK_DB="$results/6_final.odb" CHECK_SDC="${SOURCE_ROOT:-.}/constraints/func.sdc" \
    openroad -no_init -exit -threads 4 scripts/check_resets.tcl
step scan_shift bash scripts/scan_shift.sh "$results/6_final.v"
step four_state bash scripts/four_state.sh "$results/6_final.v"

# Hand-off views from the final database, each with its own check, and the hold-buffer report
step views make views

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
