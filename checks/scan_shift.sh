#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

netlist=${1:-}
chain_file=${2:-}
work_dir=${3:-}
check_dir=$(cd "$(dirname "$0")" && pwd)
threads=${SCAN_THREADS:-4}
started=$SECONDS

fail() {
    echo "scan: $*"
    echo "check scan_shift: FAIL ($*)"
    exit 1
}

[ -n "$work_dir" ] || fail "usage: scan_shift.sh NETLIST CHAIN_FILE WORK_DIR"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chain_file" ] || fail "no scan chain file at $chain_file"
[ -n "${SCAN_CELL_LIB:-}" ] && [ -s "$SCAN_CELL_LIB" ] || fail "no cell library in SCAN_CELL_LIB"
for library in ${SCAN_MACRO_LIBS:-}; do
    [ -s "$library" ] || fail "no macro library at $library"
done
mkdir -p "$work_dir" || fail "cannot make $work_dir"

# Read the chains
# A line holds chain, length, lockup latches, first and last flop.
chains=$(awk '!/^#/ && NF >= 3' "$chain_file" | wc -l)
[ "$chains" -eq 8 ] || fail "$chains chains in $chain_file, 8 expected"
plusargs=()
while read -r chain length lockups _; do
    [[ $chain =~ ^[0-7]$ && $length =~ ^[0-9]+$ && $lockups =~ ^[0-9]+$ ]] \
        || fail "cannot read the line of chain $chain in $chain_file"
    plusargs+=("+length$chain=$length")
    echo "scan: chain $chain has $length flops and $lockups lockup latches"
done < <(awk '!/^#/ && NF >= 3' "$chain_file")
[ "$(printf '%s\n' "${plusargs[@]}" | cut -d= -f1 | sort -u | wc -l)" -eq 8 ] || fail "chain numbers repeat in $chain_file"
lengths=$(awk '!/^#/ && NF >= 3 { print $2 }' "$chain_file" | sort -n | sed -n '1p;$p' | paste -sd' ' | sed 's/ / to /')
latches=$(awk '!/^#/ && NF >= 3 { sum += $3 } END { print sum }' "$chain_file")
netlist_latches=$(grep -c '^\s*sg13g2_dllrq_1\s' "$netlist")
[ "$netlist_latches" -eq "$latches" ] || fail "the netlist has $netlist_latches lockup latches, the chain file $latches"

# Make cell models from the Liberty files
# Standard cells get their functions, macros are left as empty boxes because no
# scan path passes through them.
echo "scan: cell models from $(basename "$SCAN_CELL_LIB")"
macro_reads=""
for library in ${SCAN_MACRO_LIBS:-}; do
    macro_reads+="read_liberty -lib $library; "
done
yosys -q -l "$work_dir/cells.log" -p "read_liberty -ignore_miss_func $SCAN_CELL_LIB; $macro_reads \
    setattr -mod -unset blackbox =RM_*; write_verilog -noattr $work_dir/cells.v" > /dev/null 2>&1 \
    || fail "cell models not written, see $work_dir/cells.log"
grep -q '^module sg13g2_slgcp_1\b' "$work_dir/cells.v" && fail "the library now models sg13g2_slgcp_1, drop the own model"

# Build the simulation
echo "scan: building $(basename "$netlist") with $threads jobs"
rm -rf "$work_dir/obj"
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$work_dir/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY --x-initial unique \
    "$check_dir/scan_shift_tb.sv" "$check_dir/../tb/cells/sg13g2_slgcp_1.v" "$work_dir/cells.v" "$netlist" \
    > "$work_dir/build.log" 2>&1 || { tail -20 "$work_dir/build.log"; fail "build failed, see $work_dir/build.log"; }
echo "scan: built in $((SECONDS - started)) s"

# Shift a pattern through every chain
timeout 600 "$work_dir/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" \
    2>&1 | tee "$work_dir/sim.log"
status=${PIPESTATUS[0]}
verdict=$(sed -n 's/^scan: \([0-9]* of 8 chains failed\)/\1/p' "$work_dir/sim.log")
[ -z "$verdict" ] || fail "$verdict"
[ "$status" -eq 0 ] || fail "simulation ended with exit $status"
grep -q '^scan: all 8 chains shift' "$work_dir/sim.log" || fail "simulation ended without a verdict"

echo "check scan_shift: PASS (8 chains of $lengths flops, $latches lockup latches, $((SECONDS - started)) s)"
