#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Run one test in the four-state simulator instead: run.sh --four-state TEST [SEED]
if [ "${1:-}" = "--four-state" ]; then
  shift
  exec tools/sim_bench.sh "$@"
fi

design=designs/scawtite_trg.json
out=${BENCH_OUT:-build/tb}
logs=${BENCH_LOGS:-$out}
jobs=${JOBS:-4}

# Clock periods, the specification's unless given
sample_period_ns=${SAMPLE_PERIOD_NS:-8.695}
readout_period_ns=${READOUT_PERIOD_NS:-10.0}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done

# Read the sources and runs from the design description
mapfile -t rtl < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "run.sh: no runs listed in $design" >&2
  exit 2
fi

models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram"/*_core_behavioral_bm_bist*.v
  tb/cells/sg13g2_slgcp_1.v
  tb/cells/sg13g2_mux2_1.v
)
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "run.sh: missing $file" >&2; exit 2; }
done

# Build once, with the flags of the sign-off build, unless every source is older than the binary
mkdir -p "$out"
stale=1
if [ -x "$out/obj/bench" ] && [ -z "$(find "${models[@]}" "${rtl[@]}" "${bench[@]}" "$0" -newer "$out/obj/bench")" ]; then
  stale=0
  echo "$out/obj/bench is up to date"
fi
if [ "$stale" -eq 1 ]; then
echo "building $top in $out"
start=$SECONDS
verilator --cc --exe --main --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 \
  --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench \
  -Irtl -Imodel -Itb \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "run.sh: verilator failed, see $out/build.log" >&2
    exit 2
  }

# Compile the largest file without optimization, beside the others. It holds
# the test sequence with every task inlined, which takes over 15 minutes at -O1.
largest=$(ls -S "$out"/obj/Vbench___024root__*.cpp | head -1)
largest=$(basename "${largest%.cpp}.o")
others=()
for file in "$out"/obj/Vbench*.cpp; do
  object=$(basename "${file%.cpp}.o")
  [ "$object" = "$largest" ] || others+=("$object")
done
make -s -C "$out/obj" -f Vbench.mk OPT_FAST=-O1 Vbench__pch.h.fast.gch >> "$out/build.log" 2>&1 ||
  build_failed=1
make -s -C "$out/obj" -f Vbench.mk OPT_FAST=-O0 VK_PCH_I_FAST= "$largest" >> "$out/build.log" 2>&1 &
slow_job=$!
make -s -C "$out/obj" -f Vbench.mk -j "$((jobs > 1 ? jobs - 1 : 1))" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  "${others[@]}" >> "$out/build.log" 2>&1 || build_failed=1
wait "$slow_job" || build_failed=1
if [ -z "${build_failed:-}" ]; then
  make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 ||
    build_failed=1
fi
if [ -n "${build_failed:-}" ]; then
  tail -30 "$out/build.log"
  echo "run.sh: compile failed, see $out/build.log" >&2
  exit 2
fi
echo "built in $((SECONDS - start)) s"
fi

# Run every test, each judged by its last verdict line
elapsed() {
  python3 -c 'import sys, time; print(f"{time.time() - float(sys.argv[1]):.1f}")' "$1"
}

mkdir -p "$logs"
echo "clk_sample $sample_period_ns ns, clk_lite twice that, clk_readout $readout_period_ns ns"
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$logs/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $plusargs +readout_period_ns=$readout_period_ns \
    +period_ns=$sample_period_ns > "$log" 2>&1 || true
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name  $(elapsed "$start") s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $(elapsed "$start") s  ($log)"
    grep -m 5 -E '^(ERROR|BENCH FAIL)' "$log" | sed 's/^/      /' || true
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /' || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
