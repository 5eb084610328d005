#!/usr/bin/env bash
# Scan shift simulation through every chain of a gate netlist
set -uo pipefail
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# Planted faults: rewire, bypass, invert and skip break a copy of the netlist, length expects one flop too many
fault=""
case "${1:-}" in
    --fault) fault=rewire; shift ;;
    --fault=*) fault="${1#--fault=}"; shift ;;
    -*) fail "unknown option $1" ;;
esac
case "$fault" in
    ""|rewire|bypass|invert|skip|length) ;;
    *) fail "unknown fault $fault" ;;
esac
netlist="${1:-build/flow/results/ihp-sg13g2/arran_ttr/${FLOW_VARIANT:-base}/6_final.v}"
window="${SCAN_WINDOW:-256}"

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
liberty=(
    --liberty "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    --liberty "$srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    --liberty "$srams/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
)
models=(
    "$cells/verilog/sg13g2_stdcell.v"
    "$cells/verilog/sg13g2_udp.v"
    "$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "${models[@]}" "${liberty[1]}" "${liberty[3]}" "${liberty[5]}"; do
    [ -f "$file" ] || fail "missing $file"
done

out="build/sims/scan${fault:+_$fault}"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Broken copy of the netlist, planned on the good netlist's chains
if [ -n "$fault" ] && [ "$fault" != length ]; then
    python3 tb/scan/scan_chains.py trace "$netlist" "${liberty[@]}" \
        --json "$out/good_chains.json" --plusargs "$out/good_chains.args" > "$out/good_trace.log" \
        || fail "the good netlist could not be traced (see $out/good_trace.log)"
    python3 tb/scan/scan_fault.py "$fault" "$netlist" "$out/good_chains.json" "$out/netlist.v" "${liberty[@]}" \
        || fail "the $fault fault could not be built"
    netlist="$out/netlist.v"
fi

# Chains traced through the netlist
python3 tb/scan/scan_chains.py trace "$netlist" "${liberty[@]}" --json "$out/chains.json" --plusargs "$out/chains.args" \
    | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains could not be traced"
if [ "$fault" = length ]; then
    awk -F= '$1 == "+length1" { $2 = $2 + 1; print "expected length of chain 1 raised to " $2 > "/dev/stderr" }
             { print $1 "=" $2 }' "$out/chains.args" > "$out/chains.args.new"
    mv "$out/chains.args.new" "$out/chains.args"
fi
echo "traced after $((SECONDS - start)) s"

# Simulation netlist and compile
python3 tb/scan/netlist.py "$netlist" "$out/netlist_sim.v" "${liberty[@]}" | tee "$out/simulation_netlist.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "no simulation netlist"
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tb/scan/scan_shift_tb.sv "$out/netlist_sim.v" "${models[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "iverilog could not compile the netlist (see $out/compile.log)"; }
echo "compiled after $((SECONDS - start)) s"

# Shift
mapfile -t lengths < "$out/chains.args"
timeout 900 vvp -n "$out/scan_shift.vvp" "${lengths[@]}" "+window=$window" > "$out/shift.log" 2>&1
status=$?
grep -E "^SHIFT" "$out/shift.log"
[ "$status" -eq 0 ] || echo "vvp ended with status $status"
echo "shifted after $((SECONDS - start)) s"

python3 tb/scan/scan_chains.py report "$out/chains.json" --log "$out/shift.log" --status "$status" | tee "$out/report.log"
[ "${PIPESTATUS[0]}" -eq 0 ]
