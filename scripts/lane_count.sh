#!/usr/bin/env bash
# Trial synthesis at one lane count: cells, flops and cell area
set -euo pipefail
cd "$(dirname "$0")/.."

lanes="$1"
out="build/lane_count"
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Flat, mapped for the slow corner at the core period; macros stay black boxes
TMPDIR=/tmp yosys -q -p "
    read_liberty -lib $cells
    read_liberty -lib $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    read_slang -G NUM_LANES=$lanes $files
    hierarchy -top arran_ttr
    synth -top arran_ttr -flatten
    dfflibmap -liberty $cells
    abc -D 7272 -liberty $cells
    opt_clean
    tee -o $out/stat_$lanes.txt stat -liberty $cells
" > "$out/synth_$lanes.log" 2>&1

total=$(awk '/ cells$/ {print $1; exit}' "$out/stat_$lanes.txt")
flops=$(awk '/sg13g2_s?dfrbp/ {sum += $1} END {print sum + 0}' "$out/stat_$lanes.txt")
area=$(awk -F: '/Chip area/ {gsub(/ /, "", $2); print $2; exit}' "$out/stat_$lanes.txt")
[ -n "$total" ] && [ -n "$area" ] || { echo "lane_count: no statistics for $lanes lanes"; exit 1; }
printf 'lanes %s cells %s flops %s area_um2 %.0f\n' "$lanes" "$total" "$flops" "$area"
