#!/usr/bin/env bash
# Hand-off views of arran_ttr, built from the final routed database of a flow variant
set -uo pipefail
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

results="${VIEWS_RESULTS:-build/flow/results/ihp-sg13g2/arran_ttr/${FLOW_VARIANT:-base}}"
out="${VIEWS_OUT:-build/views}"
database="$results/6_final.odb"
corners=(slow typ fast)
liberty_scripts=(scripts/write_spef.tcl scripts/write_liberty.tcl scripts/compare_liberty.py)
stdcell_typ="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
scan_liberty=(
    --liberty "$stdcell_typ"
    --liberty "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    --liberty "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
)

fail() {
    echo "views: $*"
    exit 1
}

# One step, its output in a log of its own; a step that fails stops the run
times=()
step() {
    local name="$1"
    shift
    local start=$SECONDS
    "$@" > "$out/logs/$name.log" 2>&1
    local status=$?
    grep -m 10 -E '^(FAIL|note) ' "$out/logs/$name.log"
    grep -vE '^(\[INFO|ok   )' "$out/logs/$name.log" | grep -v '^$' | tail -1
    times+=("$name $((SECONDS - start))")
    if [ "$status" -ne 0 ]; then
        fail "$name failed with status $status (see $out/logs/$name.log)"
    fi
}

# Steps side by side: each started with its own log, then each waited for and reported as step does
declare -A side_pid side_start
side_step() {
    local name="$1"
    shift
    "$@" > "$out/logs/$name.log" 2>&1 &
    side_pid[$name]=$!
    side_start[$name]=$SECONDS
}
side_wait() {
    local name status failed_names=""
    for name in "$@"; do
        status=0
        wait "${side_pid[$name]}" || status=$?
        grep -m 10 -E '^(FAIL|note) ' "$out/logs/$name.log"
        grep -vE '^(\[INFO|ok   )' "$out/logs/$name.log" | grep -v '^$' | tail -1
        times+=("$name $((SECONDS - side_start[$name]))")
        [ "$status" -eq 0 ] || failed_names="$failed_names $name (status $status)"
    done
    if [ -n "$failed_names" ]; then
        fail "failed:$failed_names (see $out/logs)"
    fi
}

# An openroad session; leading NAME=value words go to its environment
session() {
    local settings=()
    while [[ "$1" == *=* ]]; do
        settings+=("$1")
        shift
    done
    env "${settings[@]}" timeout 3600 openroad -no_init -exit -threads 2 "$@"
}

for tool in openroad python3 timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

build_views() {
    # Inputs, and the Liberty and SPEF scripts, which are never skipped
    for file in 6_final.odb 6_final.v 6_final.gds 6_final.sdc; do
        [ -s "$results/$file" ] || fail "missing $results/$file"
    done
    for script in "${liberty_scripts[@]}"; do
        [ -f "$script" ] || fail "missing $script, which writes the Liberty and SPEF views"
    done
    rm -rf "$out"
    mkdir -p "$out/logs" "$out/check"
    export VIEWS_DB="$database" VIEWS_RESULTS="$results" VIEWS_OUT="$out"

    # Time per step, also when a step stops the run
    report_times() {
        {
            echo "# Time per step of scripts/views.sh on $database, seconds"
            for entry in "${times[@]}"; do
                echo "$entry"
            done
        } > "$out/times.txt"
        awk '!/^#/ { printf "%-20s %6d s\n", $1, $2 }' "$out/times.txt"
    }
    trap report_times EXIT
    echo "views of $database into $out"

    # GDS as the flow wrote it
    copy_gds() {
        cp "$results/6_final.gds" "$out/arran_ttr.gds" && cmp "$results/6_final.gds" "$out/arran_ttr.gds" &&
            echo "gds: $out/arran_ttr.gds, $(stat -c %s "$out/arran_ttr.gds") bytes, the flow's 6_final.gds"
    }
    step gds copy_gds

    # Netlists, and the scan chains traced through the hand-off netlist, twice over
    step netlist session scripts/write_netlist.tcl
    if cmp -s <(grep -v '^//' "$out/arran_ttr.v") <(grep -v '^//' "$results/6_final.v"); then
        echo "note arran_ttr.v is the flow's 6_final.v"
    else
        echo "note arran_ttr.v differs from the flow's 6_final.v"
    fi
    step scan_trace python3 tb/scan/scan_chains.py trace "$out/arran_ttr.v" "${scan_liberty[@]}" \
        --json "$out/check/shift_chains.json" --plusargs "$out/check/shift_chains.args"
    step scan python3 scripts/scan_description.py "$out/arran_ttr.v" "${scan_liberty[@]}" \
        --out "$out/arran_ttr_scan.txt" --json "$out/check/scan_chains.json" --compare "$out/check/shift_chains.json"

    # Constraints per mode, each read back alone on the netlist
    for mode in func shift; do
        step "sdc_$mode" session VIEWS_MODE=$mode scripts/write_sdc.tcl
        step "sdc_${mode}_check" session VIEWS_SDC="$out/arran_ttr_$mode.sdc" VIEWS_NETLIST="$out/arran_ttr.v" \
            VIEWS_SDC_REFERENCE="$out/check/arran_ttr_${mode}_source.sdc" scripts/write_sdc_check.tcl
    done

    # Abstract, read back against the database
    step lef session scripts/write_lef.tcl
    step lef_check session VIEWS_LEF="$out/arran_ttr.lef" scripts/write_lef_check.tcl

    # Hold buffers: the check's cells and causes first; over its limit it still lists them, and the report fails
    hold_check() {
        session TARGET_DB="$database" TARGET_FUNC_SDC="$out/arran_ttr_func.sdc" TARGET_HOLD_REPORT="$out/check/hold_cells.txt" \
            scripts/check_hold_buffers.tcl
        local status=$?
        [ "$status" -eq 0 ] || grep -q '^check_hold_buffers: .*, over the' "$out/logs/hold_check.log"
    }
    step hold_check hold_check
    for hold_step in shift func; do
        step "hold_$hold_step" session VIEWS_HOLD_STEP=$hold_step VIEWS_HOLD_CELLS="$out/check/hold_cells.txt" \
            VIEWS_HOLD_LOG="$out/logs/hold_check.log" scripts/hold_buffer_report.tcl
    done

    # Parasitics and Liberty per corner, then the Liberty views against the flat timing. The corners
    # run side by side, each in sessions of its own with one corner loaded (two threads each); a
    # corner's Liberty session reads only that corner's SPEF and writes only that corner's files.
    for corner in "${corners[@]}"; do
        side_step "spef_$corner" session VIEWS_CORNER=$corner scripts/write_spef.tcl
    done
    side_wait "${corners[@]/#/spef_}"
    for corner in "${corners[@]}"; do
        side_step "liberty_$corner" session VIEWS_CORNER=$corner scripts/write_liberty.tcl
    done
    side_wait "${corners[@]/#/liberty_}"
    step liberty_compare python3 scripts/compare_liberty.py "$out"

    echo "views: written to $out from $database"
}

# Planted faults: each check must fail on a broken copy of the views built before
planted_faults() {
    for file in arran_ttr.v arran_ttr_func.sdc arran_ttr_shift.sdc arran_ttr.lef check/arran_ttr_func_source.sdc \
                check/shift_chains.json check/hold_shift_slack.txt; do
        [ -s "$out/$file" ] || fail "missing $out/$file: build the views first"
    done
    faults="$out/faults"
    rm -rf "$faults"
    mkdir -p "$faults/check"
    missed=0
    expect_failure() {
        local name="$1"
        shift
        local start=$SECONDS
        "$@" > "$faults/$name.log" 2>&1
        local status=$?
        local first
        first=$(grep -m1 -E '^FAIL ' "$faults/$name.log" || grep -vE '^\[INFO' "$faults/$name.log" | tail -1)
        if [ "$status" -ne 0 ]; then
            echo "fault $name: caught after $((SECONDS - start)) s: $first"
        else
            echo "fault $name: NOT caught (see $faults/$name.log)"
            missed=$((missed + 1))
        fi
    }
    sdc_check() {
        session VIEWS_OUT="$faults" VIEWS_SDC="$1" VIEWS_NETLIST="$out/arran_ttr.v" \
            VIEWS_SDC_REFERENCE="$out/check/arran_ttr_func_source.sdc" scripts/write_sdc_check.tcl
    }
    lef_check() {
        session VIEWS_DB="$database" VIEWS_OUT="$faults" VIEWS_LEF="$1" scripts/write_lef_check.tcl
    }

    sed 's/ts_steer/ts_stear/' "$out/arran_ttr_func.sdc" > "$faults/unmatched.sdc"
    expect_failure sdc_unmatched_port sdc_check "$faults/unmatched.sdc"
    awk '!done && /^# core_clk to smp_clk: the receiving synchroniser/ { done = 1; next } { print }' \
        "$out/arran_ttr_func.sdc" > "$faults/reason.sdc"
    expect_failure sdc_exception_without_reason sdc_check "$faults/reason.sdc"
    awk 'NR == 4 { print "source /opt/signoff/sdc.tcl" } { print }' "$out/arran_ttr_func.sdc" > "$faults/source.sdc"
    expect_failure sdc_sources_a_file sdc_check "$faults/source.sdc"
    awk '/^set_false_path -hold -from \[get_clocks \{sec_clk\}\]/ { next } { print }' \
        "$out/arran_ttr_func.sdc" > "$faults/dropped.sdc"
    expect_failure sdc_exception_dropped sdc_check "$faults/dropped.sdc"
    awk '/^# core_rst_n is asynchronous to core_clk and enters only/ { next }
         /^set_max_delay .* -from \[get_ports \{core_rst_n\}\]/ { next } { print }' \
        "$out/arran_ttr_func.sdc" > "$faults/unbounded.sdc"
    expect_failure sdc_reset_bound_dropped sdc_check "$faults/unbounded.sdc"

    awk '{ print } /^    LAYER Metal3 ;$/ && !done { print "      RECT 100 100 200 200 ;"; done = 1 }' \
        "$out/arran_ttr.lef" > "$faults/keepout.lef"
    expect_failure lef_obstruction_in_keepout lef_check "$faults/keepout.lef"
    awk '/^  PIN bus_clk$/ { pin = 1 } pin && /LAYER Metal2/ { sub(/Metal2/, "Metal4"); pin = 0 } { print }' \
        "$out/arran_ttr.lef" > "$faults/pin_layer.lef"
    expect_failure lef_pin_on_wrong_layer lef_check "$faults/pin_layer.lef"
    awk '/^    LAYER TopMetal1 ;$/ { grid = 1; print; next } grid && /RECT/ && !done { done = 1; next } { print }' \
        "$out/arran_ttr.lef" > "$faults/grid.lef"
    expect_failure lef_grid_strap_missing lef_check "$faults/grid.lef"

    python3 tb/scan/scan_fault.py bypass "$out/arran_ttr.v" "$out/check/shift_chains.json" "$faults/bypass.v" \
        "${scan_liberty[@]}" > "$faults/bypass_build.log" 2>&1 || fail "the bypass netlist could not be built"
    expect_failure scan_lockup_bypassed python3 scripts/scan_description.py "$faults/bypass.v" "${scan_liberty[@]}" \
        --out "$faults/scan.txt"

    # A delay cell planted on an SRAM read path and one on the accumulator loop, in a copy of the
    # database; in a second copy, a plain buffer named as the ECO finishing round names its hold
    # cells, on the same read path, which only its name marks as a hold cell
    cat > "$faults/plant.tcl" << 'EOF'
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
proc plant {name iterm {master sg13g2_dlygate4sd3_1}} {
    set net [$iterm getNet]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set inner [odb::dbNet_create $::block ${name}_net]
    $iterm disconnect
    $iterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    puts "planted $name before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [info exists read_target]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [info exists read_target]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
                set read_target $load
                break
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match {*.u_bank.total*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        set loop_target [$inst findITerm D]
        break
    }
}
if {$::env(VIEWS_PLANT) eq "finish"} {
    plant arran_finish_hold_0 $read_target sg13g2_buf_1
} else {
    plant hold_fault_read $read_target
    plant hold_fault_loop $loop_target
}
write_db $::env(VIEWS_PLANTED)
EOF
    planted="$faults/planted.odb"
    session VIEWS_DB="$database" VIEWS_PLANTED="$planted" VIEWS_PLANT=delay "$faults/plant.tcl" > "$faults/plant.log" 2>&1 \
        || fail "the planted database could not be written (see $faults/plant.log)"
    hold_on_paths() {
        if ! session TARGET_DB="$planted" TARGET_FUNC_SDC="$out/arran_ttr_func.sdc" TARGET_HOLD_REPORT="$faults/hold_cells.txt" \
            scripts/check_hold_buffers.tcl > "$faults/hold_check.log" 2>&1; then
            echo "check_hold_buffers.tcl failed on the planted database, so the report was not reached"
            return 0
        fi
        cp "$out/arran_ttr_func.sdc" "$out/arran_ttr_shift.sdc" "$faults/"
        for hold_step in shift func; do
            session VIEWS_DB="$planted" VIEWS_OUT="$faults" VIEWS_HOLD_STEP=$hold_step VIEWS_HOLD_CELLS="$faults/hold_cells.txt" \
                VIEWS_HOLD_LOG="$faults/hold_check.log" scripts/hold_buffer_report.tcl || return 1
        done
    }
    expect_failure hold_cell_on_read_path_and_loop hold_on_paths
    rm -f "$planted"
    session VIEWS_DB="$database" VIEWS_PLANTED="$planted" VIEWS_PLANT=finish "$faults/plant.tcl" > "$faults/plant_finish.log" 2>&1 \
        || fail "the planted database could not be written (see $faults/plant_finish.log)"
    expect_failure finish_hold_cell_on_read_path hold_on_paths
    rm -f "$planted"

    hold_limit() {
        session TARGET_DB="$database" TARGET_FUNC_SDC="$out/arran_ttr_func.sdc" TARGET_HOLD_REPORT="$faults/hold_limit_cells.txt" \
            TARGET_HOLD_SHARE_PCT=1.0 scripts/check_hold_buffers.tcl > "$faults/hold_limit_check.log" 2>&1
        mkdir -p "$faults/limit/check"
        cp "$out/arran_ttr_func.sdc" "$faults/limit/"
        cp "$out/check/hold_shift_slack.txt" "$faults/limit/check/"
        session VIEWS_DB="$database" VIEWS_OUT="$faults/limit" VIEWS_HOLD_STEP=func VIEWS_HOLD_CELLS="$faults/hold_limit_cells.txt" \
            VIEWS_HOLD_LOG="$faults/hold_limit_check.log" scripts/hold_buffer_report.tcl
    }
    expect_failure hold_share_over_limit hold_limit

    if [ "$missed" -gt 0 ]; then
        fail "$missed planted faults were not caught"
    fi
    echo "views: every planted fault caught"
}

case "${1:-}" in
    "") build_views ;;
    --faults) planted_faults ;;
    *) fail "unknown argument $1" ;;
esac
