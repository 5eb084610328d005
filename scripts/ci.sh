#!/usr/bin/env bash
# Landing checks: every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs" || { echo "ci: cannot write $logs"; exit 1; }

passed=0
failed=0
summary=""
declare -A step_of started result

# Each step gets its own process group, so that a cancelled run stops every tool under it
set -m
trap 'for pid in "${!step_of[@]}"; do kill -- "-$pid" 2>/dev/null; done; exit 143' INT TERM

count() {
    local name="$1" status="$2" seconds="$3"
    summary="$summary $name ${seconds} s,"
    result[$name]=$status
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed, $seconds s"
    else
        failed=$((failed + 1))
        echo "ci: $name failed (exit $status), $seconds s"
    fi
}

start() {
    local name="$1"
    shift
    echo "== $name: $*"
    "$@" </dev/null >"$logs/$name.log" 2>&1 &
    step_of[$!]=$name
    started[$name]=$SECONDS
}

# Wait for every step started, and print each one's log as it ends
finish() {
    local pid name status
    while [ "${#step_of[@]}" -gt 0 ]; do
        pid=""
        status=0
        wait -n -p pid "${!step_of[@]}" || status=$?
        if [ -z "$pid" ]; then
            for pid in "${!step_of[@]}"; do
                count "${step_of[$pid]}" 1 $((SECONDS - started[${step_of[$pid]}]))
            done
            echo "ci: lost track of the steps above"
            step_of=()
            return
        fi
        name=${step_of[$pid]}
        unset "step_of[$pid]"
        echo "== $name output, $logs/$name.log"
        cat "$logs/$name.log"
        count "$name" "$status" $((SECONDS - started[$name]))
    done
}

not_run() {
    local name="$1"
    shift
    summary="$summary $name not run,"
    result[$name]=1
    failed=$((failed + 1))
    echo "ci: $name failed, not run: $*"
}

# The ECO's patched copy of the RTL, bench and constraints, which the bench and mutants test,
# and the finishing round's electrical checks on their test netlist
start eco_src make eco-src
start eco_checks make check-eco-checks
finish

# Testbench first and alone. Its figure rtl_simulation_s adds up the runs' CPU time, which
# grows on a loaded machine, and the runs must stay under 40 s together.
start bench signoff run signoff/arran_ttr_eco.toml --only lock,design,bench --out build/signoff_ci_bench -j 8
finish

# Coverage and mutants beside the flow through detailed placement, 6 and 8 threads
start mutants signoff run signoff/arran_ttr_eco.toml --only coverage,mutants --out build/signoff_ci -j 6
start place make place
finish

# Placed design against the floorplan, scan plan and TopMetal2 rule, and the constraints
# against the limits. make takes the placement as it stands, because three makes that each
# rewrite the stage checksums at once would race on those files.
placed=build/flow/stamps/${FLOW_VARIANT:-base}/place.done
if [ "${result[place]}" -eq 0 ] && [ -f "$placed" ]; then
    start plan make -o "$placed" check-plan
    start tm2 make -o "$placed" check-tm2
    start early make -o "$placed" early
    finish
else
    for name in plan tm2 early; do
        not_run "$name" "the place step left no placed design"
    done
fi

echo "ci: times:${summary%,}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
