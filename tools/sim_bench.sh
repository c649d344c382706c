#!/usr/bin/env bash
# Top-level testbench run in the four-state simulator
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

test_name=${1:-}
seed=${2:-1}
period_ns=${PERIOD_NS:-${SAMPLE_PERIOD_NS:-8.695}}
readout_period_ns=${READOUT_PERIOD_NS:-10.0}
out=${BENCH_OUT:-build/tb_poppy}
design=designs/scawtite_trg.json
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "sim_bench: $*" >&2
    exit 2
}

[ -n "$test_name" ] || fail "usage: sim_bench.sh TEST [SEED]"
command -v poppy > /dev/null || fail "the simulator poppy is not installed"

# Take the sources from the design description
mapfile -t rtl < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
models=(
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram"/*_core_behavioral_bm_bist*.v
    tb/cells/sg13g2_slgcp_1.v
    tb/cells/sg13g2_mux2_1.v
)
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Compile and run in one step
log="$out/run.test=$test_name.log"
echo "sim_bench: running $test_name with seed $seed, log in $log"
timeout 1800 poppy sim --top "$top" --seed "$seed" --threads 4 --build-threads 4 \
    --cache "$out/cache" --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
    -Irtl -Imodel -Itb "${models[@]}" "${rtl[@]}" "${bench[@]}" \
    "+test=$test_name" "+seed=$seed" "+readout_period_ns=$readout_period_ns" "+period_ns=$period_ns" \
    > "$log" 2>&1
status=$?
grep -E '^(ERROR|FIGURE|BENCH)' "$log" | head -20
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    [ -n "$last" ] || tail -20 "$log"
    echo "sim_bench: $test_name FAIL (exit $status)"
    exit 1
fi
echo "sim_bench: $test_name PASS"
