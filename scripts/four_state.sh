#!/usr/bin/env bash
# Four-state simulation of arran_ttr after reset: no control output may be unknown
set -uo pipefail
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

fault=0
netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --fault) fault=1 ;;
        --netlist) [ -n "${2:-}" ] || fail "--netlist needs a path"; netlist="$2"; shift ;;
        -*) fail "unknown option $1" ;;
        *) netlist="$1" ;;
    esac
    shift
done
cycles="${FOUR_STATE_CYCLES:-1000}"

# A flow database is written out as a netlist first
if [[ "$netlist" == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not installed"
    [ -f "$netlist" ] || fail "missing $netlist"
    written="build/sims/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .odb).v"
    mkdir -p build/sims
    FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" PDK_ROOT="${PDK_ROOT:-/opt/pdk}" NETLIST_DB="$netlist" NETLIST_OUT="$written" \
        openroad -no_init -exit -threads 4 tb/scan/write_netlist.tcl > "${written%.v}.log" 2>&1 \
        || fail "openroad could not write a netlist from $netlist (see ${written%.v}.log)"
    echo "netlist $written written from $netlist"
    netlist="$written"
fi

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
# Older Icarus leaves the cell models' delayed timing-check signals undriven, so every flop stays unknown
version=$(iverilog -V 2>&1 | sed -nE 's/^Icarus Verilog version ([0-9]+).*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "iverilog ${version:-of unknown version} is too old for the cell models, 13 or later is needed"
cells="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell"
srams="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram"
models=(
    "$cells/verilog/sg13g2_stdcell.v"
    "$cells/verilog/sg13g2_udp.v"
    "$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
liberty=(
    --liberty "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    --liberty "$srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    --liberty "$srams/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
)
source_root=${SOURCE_ROOT:-.}
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('$source_root/design.json'))['files']))")
[ "${#rtl[@]}" -gt 0 ] || fail "$source_root/design.json lists no RTL"
for file in "${models[@]}" "${rtl[@]}" "${liberty[1]}" "${liberty[3]}" "${liberty[5]}"; do
    [ -f "$file" ] || fail "missing $file"
done
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
    fail "missing $netlist"
fi

out="build/sims/four_state$([ "$fault" -eq 1 ] && echo _fault)"
rm -rf "$out"
mkdir -p "$out"
verdicts=()

# One run: compile, simulate, keep the bench's verdict
run() {
    local name="$1"
    local width="$2"
    local limit="$3"
    shift 3
    local start=$SECONDS
    iverilog -g2012 -DFUNCTIONAL "-DKS_ROOM_WIDTH=$width" -s four_state_tb -o "$out/$name.vvp" \
        tb/four_state/four_state_tb.sv "$@" "${models[@]}" > "$out/$name.compile.log" 2>&1
    if [ $? -ne 0 ]; then
        grep -v "sorry:" "$out/$name.compile.log" | tail -20
        verdicts+=("$name not compiled")
        return
    fi
    timeout "$limit" vvp -n "$out/$name.vvp" "+cycles=$cycles" > "$out/$name.log" 2>&1
    local status=$?
    grep "^FOUR STATE" "$out/$name.log"
    local verdict
    verdict=$(grep -oE "^FOUR STATE (PASS|FAIL)" "$out/$name.log" | tail -1 | awk '{print $3}')
    if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
        verdict="did not finish (status $status)"
    fi
    echo "$name: $verdict after $((SECONDS - start)) s, log in $out/$name.log"
    verdicts+=("$name $verdict")
}

# RTL, or in the fault demonstration a copy whose write response valid has lost its reset
sources=("${rtl[@]}")
if [ "$fault" -eq 1 ]; then
    mkdir -p "$out/rtl"
    sources=()
    for file in "${rtl[@]}"; do
        cp "$file" "$out/rtl/"
        sources+=("$out/rtl/$(basename "$file")")
    done
    sed -i '/if (!bus_rst_n) begin/,/end else begin/{/s_axi_bvalid *<=/d}' "$out/rtl/reg_axi.sv"
    if cmp -s "$source_root/rtl/reg_axi.sv" "$out/rtl/reg_axi.sv"; then
        fail "the fault could not be planted in reg_axi.sv"
    fi
    echo "fault: s_axi_bvalid reset removed from $out/rtl/reg_axi.sv"
    diff "$source_root/rtl/reg_axi.sv" "$out/rtl/reg_axi.sv"
fi
lanes=$(sed -nE 's/.*parameter int NUM_LANES = ([0-9]+).*/\1/p' "$source_root/rtl/arran_ttr.sv" | head -1)
[ -n "$lanes" ] || fail "no NUM_LANES default in $source_root/rtl/arran_ttr.sv"
run rtl $((3 * lanes)) 300 "${sources[@]}"

# Gate netlist, with a simulation copy as the scan shift uses
if [ -n "$netlist" ] && [ "$fault" -eq 1 ]; then
    echo "note: the fault is planted in the RTL only, so $netlist is not simulated"
elif [ -n "$netlist" ]; then
    python3 tb/scan/netlist.py "$netlist" "$out/netlist_sim.v" "${liberty[@]}" || fail "no simulation netlist"
    msb=$(sed -nE 's/^ *output \[([0-9]+):0\] ks_room;.*/\1/p' "$netlist" | head -1)
    [ -n "$msb" ] || fail "no ks_room port in $netlist"
    run netlist $((msb + 1)) 900 "$out/netlist_sim.v"
fi

failed=0
for verdict in "${verdicts[@]}"; do
    [[ "$verdict" == *" PASS" ]] || failed=1
done
summary=$(IFS=,; echo "${verdicts[*]}")
if [ "$failed" -eq 0 ]; then
    echo "FOUR STATE RESULT PASS: ${summary//,/, }"
else
    echo "FOUR STATE RESULT FAIL: ${summary//,/, }"
fi
exit "$failed"
